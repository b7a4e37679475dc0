#!/usr/bin/env python3
"""Layout picture with the cells coloured by unit."""
import argparse
import collections
import json
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Units by the first level of the instance name, and their colours
UNITS = [
    ("u_tile_buffer", "tile buffer", 0x1f77b4),
    ("u_mask_spectrum", "mask spectrum", 0x17becf),
    ("g_lane[0]", "lane 0", 0x2ca02c),
    ("g_lane[1]", "lane 1", 0xbcbd22),
    ("g_lane[2]", "lane 2", 0x8c564b),
    ("u_detect_accumulate", "detect and accumulate", 0xd62728),
    ("u_output_stage", "output stage", 0x9467bd),
    ("u_sequencer", "sequencer", 0xff7f0e),
    ("u_ahb_registers", "AHB registers", 0xe377c2),
]
CLOCK_TREE = ("clock tree", 0x202020)
SPARE = ("spare cells", 0xff00ff)
UNUSED_SPARE = ("unused spare cells", 0xff00ff)
USED_SPARE = ("used spare cells", 0x0000ff)
OTHER = ("other", 0xb0b0b0)
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")

# Instance of the block in the three-lane top, which prefixes every unit's cells
WRAPPER = "u_render_engine."

# Spare cells are named spare_<module>_<type>_<k>, in modules spare_gCC_RR and spare_dNN
SPARE_MODULE = re.compile(r"^(spare_(?:g\d+_\d+|d\d+))_")

# Nets that join units without belonging to one
SKIPPED_PINS = {"SI", "SE"}
LARGEST_FANOUT = 16


def read_sizes(paths):
    """Return {master: (width, height)} in microns from LEF files."""
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path):
    """Return the units, die, placed cells {name: (master, x, y, orientation)}, M7 blockages and net connections."""
    units = die = None
    cells = {}
    stripes = []
    nets = []
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = tuple(int(value) for value in re.findall(r"-?\d+", line)[:4])
            elif line.startswith(("COMPONENTS ", "BLOCKAGES ", "NETS ")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if match and not PHYSICAL.match(match.group(2)):
                    name = match.group(1).replace("\\", "")
                    cells[name] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
            elif section == "BLOCKAGES":
                match = re.search(r"- LAYER M7 RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    stripes.append(tuple(int(value) for value in match.groups()))
            elif section == "NETS":
                if line.lstrip().startswith("- "):
                    statement = line
                elif statement and not line.lstrip().startswith(("+", "NEW")):
                    statement += line
                else:
                    if statement and "USE CLOCK" not in statement:
                        head = statement.split(" + ")[0]
                        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)
                                if inst != "PIN" and pin not in SKIPPED_PINS]
                        if 1 < len(pins) <= LARGEST_FANOUT + 1:
                            nets.append([inst for inst, _ in pins])
                    statement = ""
    if units is None or die is None or not cells:
        sys.exit(f"FAIL: {path} has no units, die area or placed cells")
    return units, die, cells, stripes, nets


def unit_of(name):
    """Return the unit label of an instance name, or None."""
    if name.startswith(("clkbuf", "clkload")):
        return CLOCK_TREE[0]
    if SPARE_MODULE.match(name):
        return SPARE[0]
    first = name.removeprefix(WRAPPER).split(".")[0]
    for prefix, label, _ in UNITS:
        if first == prefix:
            return label
    return None


def label_cells(cells, nets):
    """Give every cell a unit: its own name's, or else the commonest among its neighbours'."""
    labels = {name: unit_of(name) for name in cells}
    neighbours = collections.defaultdict(list)
    for members in nets:
        for name in members:
            neighbours[name].extend(other for other in members if other != name)
    # Grow the labels one net at a time, so that a cell takes the unit of its nearest named cells
    for _ in range(100):
        found = {}
        for name, label in labels.items():
            if label is not None:
                continue
            votes = collections.Counter(labels.get(other) for other in neighbours[name])
            votes.pop(None, None)
            votes.pop(CLOCK_TREE[0], None)
            votes.pop(SPARE[0], None)
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        labels.update(found)
    return {name: label or OTHER[0] for name, label in labels.items()}


def read_plan(path, cells):
    """Return the spare cells that a metal-only change uses, by module, from its plan."""
    with open(path) as handle:
        plan = json.load(handle)
    used = collections.defaultdict(list)
    for gate in plan["gates"]:
        spare, module = gate["spare"], gate["module"]
        if spare not in cells:
            sys.exit(f"FAIL: {path} uses spare {spare}, which the layout lacks")
        match = SPARE_MODULE.match(spare)
        if not match or match.group(1) != module:
            sys.exit(f"FAIL: {path} puts spare {spare} in module {module}")
        used[module].append(spare)
    if not used:
        sys.exit(f"FAIL: {path} uses no spare cell")
    return dict(sorted(used.items()))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and macros")
    parser.add_argument("--width", type=int, default=600, help="picture width in pixels")
    parser.add_argument("--plan", help="plan of a metal-only change, whose spares are drawn apart")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Read the layout
    sizes = read_sizes(arguments.lef)
    units, die, cells, stripes, nets = read_def(arguments.def_file)
    missing = sorted({master for master, *_ in cells.values()} - set(sizes))
    if missing:
        sys.exit(f"FAIL: no LEF size for {' '.join(missing[:5])}")
    print(f"{arguments.def_file}: {len(cells)} cells, {len(stripes)} M7 stripes, {len(nets)} nets for the labels")

    # Label every cell with its unit, and the spares that the plan uses apart from the others
    labels = label_cells(cells, nets)
    spare_entries = [("", *SPARE)]
    used = {}
    if arguments.plan:
        used = read_plan(arguments.plan, cells)
        spare_entries = [("", *UNUSED_SPARE), ("", *USED_SPARE)]
        labels = {name: UNUSED_SPARE[0] if label == SPARE[0] else label for name, label in labels.items()}
        for spares in used.values():
            labels.update((spare, USED_SPARE[0]) for spare in spares)
    macros = {name for name, (master, *_) in cells.items() if master.startswith("fakeram")}
    counts = collections.Counter(label for name, label in labels.items() if name not in macros)
    for label, count in counts.most_common():
        print(f"  {label}: {count} cells")

    # Draw cells, macros and stripes as boxes, one layer each
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("units")
    # Give layers only to the units that hold cells. An empty layer moves the others in the drawing
    # order, so lane 2's entry would otherwise change the two-lane picture.
    entries = [entry for entry in UNITS + [("", *CLOCK_TREE), ("", *OTHER)] + spare_entries if counts.get(entry[1])]
    layers = {label: layout.layer(index + 1, 0) for index, (_, label, _) in enumerate(entries)}
    macro_layer = layout.layer(100, 0)
    stripe_layer = layout.layer(101, 0)
    outline_layer = layout.layer(102, 0)
    text_layer = layout.layer(103, 0)
    module_layer = layout.layer(104, 0)
    used_module_layer = layout.layer(105, 0)
    modules = {}
    for name, (master, x, y, orientation) in cells.items():
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + round(width * units), y + round(height * units))
        top.shapes(macro_layer if name in macros else layers[labels[name]]).insert(box)
        module = SPARE_MODULE.match(name)
        if module:
            modules[module.group(1)] = modules.get(module.group(1), db.Box()) + box

    # Frame each spare module, whose cells alone are too small to see at this scale
    margin = round(1.5 * units)
    for module, box in modules.items():
        top.shapes(used_module_layer if module in used else module_layer).insert(box.enlarged(margin, margin))
    if modules:
        print(f"  {len(modules)} spare modules")
    for module, spares in used.items():
        print(f"  {module}: {len(spares)} used spare cells")
    for x0, y0, x1, y1 in stripes:
        top.shapes(stripe_layer).insert(db.Box(x0, y0, x1, y1))
    top.shapes(outline_layer).insert(db.Box(*die))

    # Put the legend to the right of the die, with the modules of the used spares below their entry
    legend = [(label, label) for _, label, _ in entries]
    legend += [(f"{module}: {len(spares)} used", "used modules") for module, spares in used.items()]
    legend += [("SRAM macros", "macros"), ("reserved M7 stripes", "stripes")]
    size = die[3] - die[1]
    step = size // max(14, len(legend))
    left = die[2] + step // 2
    for row, (text, key) in enumerate(legend):
        bottom = die[3] - (row + 1) * step
        square = db.Box(left, bottom, left + step * 6 // 10, bottom + step * 6 // 10)
        layer = {"macros": macro_layer, "stripes": stripe_layer, "used modules": used_module_layer}.get(key, layers.get(key))
        top.shapes(layer).insert(square)
        top.shapes(text_layer).insert(db.Text(text, db.Trans(left + step, bottom + step // 10)))
    # Keep the legend as wide as with the usual 14 rows, since the font does not scale with the rows
    right = left + size // 14 * 9

    # Colour the layers and save the picture
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("default-text-size", str(step * 0.45 / units))
    view.set_config("text-font", "0")
    index = view.show_layout(layout, True)
    view.clear_layers()
    for key, layer, colour, pattern in (
            [(label, layers[label], colour, 0) for _, label, colour in entries]
            + [("macros", macro_layer, 0x606060, 5), ("stripes", stripe_layer, 0x5b7fd0, 9),
               ("outline", outline_layer, 0x000000, 1), ("text", text_layer, 0x000000, 1),
               ("modules", module_layer, SPARE[1], 1), ("used modules", used_module_layer, USED_SPARE[1], 1)]):
        properties = lay.LayerProperties()
        properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = pattern
        properties.transparent = key == "stripes"
        properties.width = 2 if key in ("outline", "macros", "modules", "used modules") else 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    margin = step // 4
    view.zoom_box(db.DBox(db.Box(die[0] - margin, die[1] - margin, right, die[3] + margin)) * layout.dbu)
    aspect = (die[3] - die[1] + 2 * margin) / (right - die[0] + margin)
    view.save_image(arguments.out, arguments.width, round(arguments.width * aspect))
    print(f"wrote {arguments.out}")


if __name__ == "__main__":
    main()
