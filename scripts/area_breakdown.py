#!/usr/bin/env python3
"""Area breakdown of a placed layout."""
import argparse
import bisect
import collections
import hashlib
import re
import sys

import numpy as np

# Units by instance name, finest first
UNITS = [
    (r"u_tile_buffer\.", "tile buffer"),
    (r"u_mask_spectrum\.", "mask spectrum"),
    (r"g_lane\[(\d+)\]\.u_lane\.u_fft\.", "lane {}, FFT"),
    (r"g_lane\[(\d+)\]\.u_lane\.u_corner_turn\.", "lane {}, corner turn"),
    (r"g_lane\[(\d+)\]\.u_lane\.u_kernel_multiplier\.", "lane {}, kernel multiplier"),
    (r"g_lane\[(\d+)\]\.u_lane\.", "lane {}, input registers and gate"),
    (r"u_detect_accumulate\.", "detect and accumulate"),
    (r"u_output_stage\.", "output stage"),
    (r"u_sequencer\.", "sequencer"),
    (r"u_ahb_registers\.", "AHB registers"),
    (r"u_reset_(?:state_)?synchronizer\.", "reset synchronizers"),
]
UNIT_ORDER = ["tile buffer", "mask spectrum", "lane", "detect and accumulate", "output stage", "sequencer",
              "AHB registers", "reset synchronizers"]
UNASSIGNED = "not assigned to a unit"

# Instance of the block in a wrapping top, which prefixes every unit's names
WRAPPER = "u_render_engine."

# Parts of the layout, in table order, with the instance names of the cells that the flow added
MACROS = "SRAM macros"
LOGIC = "logic cells"
TAPS = "taps and end caps"
SPARES = "spare cells"
ADDED = [
    ("clock tree", r"clkbuf_|clkload"),
    ("hold buffers", r"hold\d+$"),
    ("repair buffers", r"(?:rebuffer|split|wire|load_slew|max_cap|max_length)\d+$"),
    ("port buffers and scan output gates", r"(?:input|output)\d+$|scan_(?:in|out)_buffer_\d+$|scan_out_gate_\d+$"),
]
PARTS = [LOGIC] + [part for part, _ in ADDED] + [TAPS, SPARES]

# Macro roles by instance name, which name the macro columns
ROLES = [
    (r"u_tile_buffer\.", "tile buffer"),
    (r"u_mask_spectrum\.", "mask spectrum"),
    (r"u_kernel_multiplier\.", "kernel bank"),
    (r"u_corner_turn\.", "corner turn"),
    (r"u_detect_accumulate\.", "accumulator"),
]

# Pins that join units without carrying their data
SKIPPED_PINS = {"SI", "SE", "CLK", "GCLK", "clk"}

TOLERANCE = 0.001
Region = collections.namedtuple("Region", "name kind low high")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_lefs(paths):
    """Return the sites {name: (width, height)} and masters {name: (class, width, height, {pin: direction})}."""
    sites = {}
    masters = {}
    for path in paths:
        macro = site = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    masters[macro] = ["", 0.0, 0.0, {}]
                elif words[0] == "SITE" and macro is None and len(words) == 2:
                    site = words[1]
                elif words[0] == "END" and len(words) == 2 and words[1] in (macro, site):
                    macro = site = pin = None
                elif macro and words[0] == "CLASS" and pin is None:
                    masters[macro][0] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE" and (macro or site):
                    width, height = float(words[1]), float(words[3])
                    if macro:
                        masters[macro][1:3] = [width, height]
                    else:
                        sites[site] = (width, height)
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    masters[macro][3][pin] = words[1]
                elif macro and pin and words[0] == "END" and words[1:] == [pin]:
                    pin = None
    if not masters or not sites:
        fail(f"no MACRO or SITE in {' '.join(paths)}")
    return sites, {name: tuple(entry) for name, entry in masters.items()}


def read_def(path):
    """Return the units, die, rows, components, blockages, regions and net connections of a DEF, and its SHA-256."""
    layout = {"units": None, "die": None, "rows": [], "components": [], "stripes": [], "blockages": [],
              "regions": {}, "nets": []}
    digest = hashlib.sha256()
    numbers = re.compile(r"-?\d+")
    section = None
    statement = ""
    head = None
    clock = False
    with open(path, "rb") as handle:
        for raw in handle:
            digest.update(raw)
            line = raw.decode()
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    layout["units"] = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    layout["die"] = tuple(int(value) for value in numbers.findall(line)[:4])
                elif line.startswith("ROW "):
                    words = line.split()
                    layout["rows"].append((words[2], *(int(words[index]) for index in (3, 4, 7, 9, 11, 12))))
                elif line.startswith(("COMPONENTS ", "BLOCKAGES ", "REGIONS ", "NETS ")):
                    section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            stripped = line.strip()

            # Keep a net's connections and whether it is a clock, and skip its wires
            if section == "NETS":
                if stripped.startswith("- "):
                    if head is not None:
                        layout["nets"].append((head, clock))
                    head = stripped
                    clock = "+ USE CLOCK" in stripped
                elif stripped.startswith("+ USE"):
                    clock = clock or "+ USE CLOCK" in stripped
                elif head is not None and stripped.startswith("(") and "+" not in head:
                    head += " " + stripped
                continue

            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            text, statement = statement.strip(), ""
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+)", text)
                place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
                if match is None:
                    fail(f"{path}: unparsed component {text[:80]}")
                if place is None:
                    fail(f"{path}: component {match.group(1)} is not placed")
                layout["components"].append((match.group(1).replace("\\", ""), match.group(2), int(place.group(2)),
                                             int(place.group(3)), place.group(4)))
            elif section == "BLOCKAGES":
                box = tuple(int(value) for value in numbers.findall(text.split("RECT", 1)[-1])[:4])
                if text.startswith("- LAYER"):
                    layout["stripes"].append((text.split()[2], box))
                elif text.startswith("- PLACEMENT"):
                    layout["blockages"].append(box)
            elif section == "REGIONS":
                values = [int(value) for value in numbers.findall(text.split(None, 2)[2].split("+")[0])]
                layout["regions"][text.split()[1]] = [tuple(values[index:index + 4])
                                                      for index in range(0, len(values) - 3, 4)]
    if head is not None:
        layout["nets"].append((head, clock))
    if layout["units"] is None or layout["die"] is None or not layout["rows"] or not layout["components"]:
        fail(f"{path} lacks units, a die area, rows or components")
    layout["sha256"] = digest.hexdigest()
    return layout


def unit_of(name):
    """Return the unit of an instance name, or None for a flattened name."""
    name = name.removeprefix(WRAPPER)
    for pattern, unit in UNITS:
        match = re.match(pattern, name)
        if match:
            return unit.format(*match.groups())
    return None


def column_name(names):
    """Name a macro column by the roles of its macros, with their lanes."""
    roles = collections.defaultdict(list)
    for name in names:
        role = next((role for pattern, role in ROLES if re.search(pattern, name)), name)
        lane = re.search(r"g_lane\[(\d+)\]", name)
        roles[role].append(lane.group(1) if lane else None)
    parts = []
    for role, lanes in roles.items():
        text = role + ("s" if len(lanes) > 1 and role != "mask spectrum" else "")
        if all(lanes):
            text += f" of lane{'s' if len(lanes) > 1 else ''} {' and '.join(sorted(lanes))}"
        parts.append(text)
    return " and ".join(parts)


def classify(name, kind):
    """Return the part that an instance counts in, or None for fill."""
    if kind.startswith("BLOCK"):
        return MACROS
    if kind.endswith("SPACER"):
        return None
    if name.startswith("spare_"):
        return SPARES
    for part, pattern in ADDED:
        if re.match(pattern, name):
            return part
    if kind.endswith(("WELLTAP", "ENDCAP")) or kind.startswith("ENDCAP"):
        return TAPS
    return LOGIC


def place_instances(layout, masters, core):
    """Return the placed instances without fill as (name, master, part, box), each inside the core."""
    units = layout["units"]
    unknown = sorted({master for _, master, *_ in layout["components"] if master not in masters})
    if unknown:
        fail(f"{len(unknown)} masters are in no LEF: {' '.join(unknown[:5])}")
    instances = []
    outside = []
    for name, master, x, y, orientation in layout["components"]:
        kind, width, height, _ = masters[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x, y, x + round(width * units), y + round(height * units))
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            outside.append(f"{name} at ({x / units:.3f}, {y / units:.3f})")
        part = classify(name, kind)
        if part is not None:
            instances.append((name, master, part, box))
    if outside:
        fail(f"{len(outside)} instances lie outside the core "
             f"({core[0] / units:.3f}, {core[1] / units:.3f}) to ({core[2] / units:.3f}, {core[3] / units:.3f}): "
             f"{', '.join(outside[:5])}")
    return instances


def assign_units(instances, masters, nets):
    """Give each cell a unit: by its own name, else by the named cells that it drives, else by those that
    drive it, one level of the DEF's nets at a time."""
    index = {name: number for number, (name, *_) in enumerate(instances)}
    labels = [unit_of(name) if part in (LOGIC, MACROS) else None for name, _, part, _ in instances]
    method = ["name" if label else None for label in labels]
    passable = [part not in (SPARES, "clock tree", TAPS) for _, _, part, _ in instances]
    inputs = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    drivers = {}
    loads = collections.defaultdict(list)
    connection = re.compile(r"\( (\S+) (\S+) \)")
    for net, (head, clock) in enumerate(nets):
        if clock:
            continue
        for instance, pin in connection.findall(head):
            number = index.get(instance.replace("\\", ""))
            if number is None or pin in SKIPPED_PINS or not passable[number]:
                continue
            direction = masters[instances[number][1]][3].get(pin.replace("\\", ""))
            if direction == "OUTPUT":
                drivers[net] = number
                outputs[number].append(net)
            elif direction == "INPUT":
                loads[net].append(number)
                inputs[number].append(net)

    # Label a cell with the commonest unit among its neighbours labelled in the step before
    def grow(neighbours, how):
        frontier = [number for number, label in enumerate(labels) if label]
        while frontier:
            votes = collections.defaultdict(collections.Counter)
            for number in frontier:
                for other in neighbours(number):
                    if labels[other] is None and passable[other]:
                        votes[other][labels[number]] += 1
            for other, counter in votes.items():
                labels[other] = max(counter.items(), key=lambda item: (item[1], item[0]))[0]
                method[other] = how
            frontier = sorted(votes)

    grow(lambda number: [drivers[net] for net in inputs[number] if net in drivers], "loads")
    grow(lambda number: [load for net in outputs[number] for load in loads[net]], "drivers")
    return labels, method


def find_regions(macros, row_boxes, blockages, core, control):
    """Return the regions across the core: channels between the macro columns, the rows beside the macros
    and the pin-edge strips inside each column, and the core's edges beyond the outer columns."""
    columns = []
    for name, box in macros:
        x0, y0, x1, y1 = box

        # Take in the keep-out up to the nearest rows beside the macro, and its placement blockages
        beside = [row for row in row_boxes if row[1] < y1 and row[3] > y0]
        low = max([row[2] for row in beside if row[2] <= x0], default=core[0])
        high = min([row[0] for row in beside if row[0] >= x1], default=core[2])
        for bx0, by0, bx1, by1 in blockages:
            if by0 < y1 and by1 > y0 and (bx1 == x0 or bx0 == x1):
                low, high = min(low, bx0), max(high, bx1)
        columns.append([low, high, [name]])

    # Join macros that share x into columns
    columns.sort()
    merged = []
    for low, high, names in columns:
        if merged and low < merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
            merged[-1][2] += names
        else:
            merged.append([low, high, names])

    regions = [Region(MACROS, "macro", None, None), Region("halos, no rows", "halo", None, None)]
    gaps = [(merged[index][1], merged[index + 1][0]) for index in range(len(merged) - 1)]
    channel_names = (["west channel", "middle channel", "east channel"] if len(gaps) == 3
                     else [f"channel {index + 1}" for index in range(len(gaps))])
    for (low, high), name in zip(gaps, channel_names):
        regions.append(Region(name, "channel", low, high))
        if control:
            regions.append(Region(f"{name}, in {' and '.join(control)}", "control", low, high))
    for low, high, names in merged:
        column = column_name(names)
        regions.append(Region(f"beside the {column}", "beside", low, high))
        regions.append(Region(f"pin-edge strips, {column}", "strip", low, high))
    if not merged:
        regions.append(Region("rows", "channel", core[0], core[2]))
        return regions
    for (low, high), side in zip(((core[0], merged[0][0]), (merged[-1][1], core[2])), ("west", "east")):
        regions.append(Region(f"die edge, {side}, inside the core", "edge", low, high))
    return regions


class Grid:
    """The core cut on every edge of the shapes given, with a mask or an area for each piece."""

    def __init__(self, core, boxes, cuts, scale):
        xs = [core[0], core[2]] + [min(max(x, core[0]), core[2]) for x in cuts]
        ys = [core[1], core[3]]
        for x0, y0, x1, y1 in boxes:
            xs += [min(max(x0, core[0]), core[2]), min(max(x1, core[0]), core[2])]
            ys += [min(max(y0, core[1]), core[3]), min(max(y1, core[1]), core[3])]
        self.core = core
        self.xs = sorted(set(xs))
        self.ys = sorted(set(ys))
        self.scale = scale
        self.area = np.outer(np.diff(np.array(self.ys, dtype=float)), np.diff(np.array(self.xs, dtype=float))) * scale
        self.centres = (np.array(self.xs[:-1]) + np.array(self.xs[1:])) / 2

    def mask(self, boxes):
        """Return how many of the boxes cover each piece. Their edges must be among the cuts."""
        counts = np.zeros(self.area.shape, dtype=np.int32)
        for x0, y0, x1, y1 in boxes:
            i0 = bisect.bisect_left(self.xs, max(x0, self.core[0]))
            i1 = bisect.bisect_left(self.xs, min(x1, self.core[2]))
            j0 = bisect.bisect_left(self.ys, max(y0, self.core[1]))
            j1 = bisect.bisect_left(self.ys, min(y1, self.core[3]))
            counts[j0:j1, i0:i1] += 1
        return counts

    def spread(self, boxes):
        """Return the area of the boxes that falls on each piece."""
        covered = np.zeros(self.area.shape)
        for x0, y0, x1, y1 in boxes:
            i0 = max(bisect.bisect_right(self.xs, x0) - 1, 0)
            j0 = max(bisect.bisect_right(self.ys, y0) - 1, 0)
            for j in range(j0, min(bisect.bisect_left(self.ys, y1), len(self.ys) - 1)):
                overlap_y = min(y1, self.ys[j + 1]) - max(y0, self.ys[j])
                for i in range(i0, min(bisect.bisect_left(self.xs, x1), len(self.xs) - 1)):
                    overlap_x = min(x1, self.xs[i + 1]) - max(x0, self.xs[i])
                    if overlap_x > 0 and overlap_y > 0:
                        covered[j, i] += overlap_x * overlap_y * self.scale
        return covered


def label_pieces(grid, regions, rows, macro_cover, blocked, controlled):
    """Return the number of the region of each piece of the grid."""
    label = np.full(grid.area.shape, -1, dtype=np.int32)
    for number, region in enumerate(regions):
        if region.low is None:
            continue
        inside = np.broadcast_to((grid.centres > region.low) & (grid.centres < region.high), label.shape)
        free = inside & (label < 0)
        if region.kind == "channel":
            label[free & ~blocked & ~controlled] = number
        elif region.kind == "control":
            label[free & ~blocked & controlled] = number
        elif region.kind in ("beside", "edge"):
            label[free & ~blocked] = number
        elif region.kind == "strip":
            label[free & blocked] = number
    label[rows == 0] = 1
    label[macro_cover > 0] = 0
    if (label < 0).any():
        fail(f"{int((label < 0).sum())} pieces of the core fall in no region, such as a placement blockage "
             "away from every macro")
    return label


def overlapping(instances):
    """Return pairs of instances whose boxes overlap, from a sweep over x."""
    ordered = sorted((box, name) for name, _, _, box in instances)
    pairs = []
    active = []
    for box, name in ordered:
        active = [(other_box, other) for other_box, other in active if other_box[2] > box[0]]
        pairs += [(other, name) for other_box, other in active if other_box[1] < box[3] and other_box[3] > box[1]]
        active.append((box, name))
    return pairs


def taken_spares(nets):
    """Return the spare cells with a pin on a net other than their module's ties."""
    taken = set()
    connection = re.compile(r"\( (\S+) \S+ \)")
    for head, _ in nets:
        if re.match(r"- spare_\S*_(low|high) ", head):
            continue
        taken.update(instance for instance in connection.findall(head) if instance.startswith("spare_"))
    return taken


def list_table(rows, title):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {value}" if value else "     -" for value in row[1:]]
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and macros")
    parser.add_argument("--stripe-layer", default="M7", help="layer of the reserved routing stripes")
    parser.add_argument("--record", required=True, help="run record that the tables belong to")
    parser.add_argument("--table", required=True, help="reStructuredText tables to write")
    parser.add_argument("--picture", help="PNG of the layout marked by region")
    parser.add_argument("--width", type=int, default=1000, help="picture width in pixels")
    arguments = parser.parse_args()

    # Read the kit and the layout
    sites, masters = read_lefs(arguments.lef)
    print(f"reading {arguments.def_file}")
    layout = read_def(arguments.def_file)
    units = layout["units"]
    scale = 1.0 / units / units
    print(f"  {len(layout['components'])} components, {len(layout['rows'])} rows, {len(layout['nets'])} nets, "
          f"SHA-256 {layout['sha256']}")

    # Take the core as the rows' bounding box
    row_boxes = []
    row_area = 0.0
    for site, x, y, count_x, count_y, step_x, step_y in layout["rows"]:
        if site not in sites:
            fail(f"row site {site} is in no LEF")
        width, height = (round(size * units) for size in sites[site])
        if step_x != width or (count_y > 1 and step_y != height):
            fail(f"a row of site {site} at ({x / units:.3f}, {y / units:.3f}) steps by {step_x} {step_y}, "
                 f"not by its site")
        row_boxes.append((x, y, x + count_x * width, y + count_y * height))
        row_area += count_x * count_y * width * height * scale
    core = (min(box[0] for box in row_boxes), min(box[1] for box in row_boxes),
            max(box[2] for box in row_boxes), max(box[3] for box in row_boxes))
    die = layout["die"]
    core_area = (core[2] - core[0]) * (core[3] - core[1]) * scale
    die_area = (die[2] - die[0]) * (die[3] - die[1]) * scale
    print(f"  core {(core[2] - core[0]) / units:.3f} x {(core[3] - core[1]) / units:.3f} um, {core_area:.1f} um2, "
          f"die {die_area:.1f} um2")

    # Sort the instances into parts, and list the names that the flow gave its cells
    instances = place_instances(layout, masters, core)
    macros = [(name, box) for name, _, part, box in instances if part == MACROS]
    names = collections.defaultdict(collections.Counter)
    for name, _, part, _ in instances:
        if part in (LOGIC, SPARES, MACROS):
            kind = "named" if "." in name else "flattened" if re.match(r"_\d+_$", name) else re.sub(r"\d+$", "", name)
            names[part][kind if part == LOGIC else "all"] += 1
        else:
            names[part][re.sub(r"_?\d.*$", "", name)] += 1
    for part in [MACROS] + PARTS:
        print(f"  {part}: " + (", ".join(f"{kind} {count}" for kind, count in names[part].most_common()) or "none"))

    # Assign the logic cells to units through the nets
    labels, method = assign_units(instances, masters, layout["nets"])
    parts = collections.defaultdict(lambda: [0, 0.0])
    assignment = collections.defaultdict(lambda: [0, 0.0])
    places = collections.defaultdict(lambda: np.zeros(3))
    for (name, _, part, box), label, how in zip(instances, labels, method):
        area = (box[2] - box[0]) * (box[3] - box[1]) * scale
        key = (part, label or UNASSIGNED) if part == LOGIC else (part, None)
        parts[key][0] += 1
        parts[key][1] += area
        if part == LOGIC:
            assignment[how][0] += 1
            assignment[how][1] += area
            places[(label, how != "name")] += ((box[0] + box[2]) / 2 / units, (box[1] + box[3]) / 2 / units, 1)
    for unit in sorted({label for label, _ in places if label}):
        line = []
        for propagated, text in ((False, "by name"), (True, "through the nets")):
            x, y, count = places.get((unit, propagated), np.zeros(3))
            line.append(f"{int(count)} {text}" + (f" about ({x / count:.0f}, {y / count:.0f}) um" if count else ""))
        print(f"  {unit}: " + ", ".join(line))
    for how, text in (("name", "by name"), ("loads", "by the cells they drive"),
                      ("drivers", "by the cells that drive them"), (None, "not assigned")):
        print(f"  logic cells {text}: {assignment[how][0]}, {assignment[how][1]:.1f} um2")

    # Cut the core on every edge of a row, macro, blockage, stripe and placement region
    stripes = [box for layer, box in layout["stripes"] if layer == arguments.stripe_layer]
    control_boxes = [box for boxes in layout["regions"].values() for box in boxes]
    regions = find_regions(macros, row_boxes, layout["blockages"], core, list(layout["regions"]))
    cuts = [value for region in regions if region.low is not None for value in (region.low, region.high)]
    grid = Grid(core, row_boxes + [box for _, box in macros] + layout["blockages"] + stripes + control_boxes, cuts,
                scale)
    rows = grid.mask(row_boxes)
    macro_cover = grid.mask([box for _, box in macros])
    striped = grid.mask(stripes) > 0
    label = label_pieces(grid, regions, rows, macro_cover, grid.mask(layout["blockages"]) > 0,
                         grid.mask(control_boxes) > 0)
    on_rows = (rows > 0) & (macro_cover == 0)
    cover = {part: grid.spread([box for _, _, of_part, box in instances if of_part == part]) for part in PARTS}
    cells_grid = sum(cover.values())

    # Check that the pieces add up: rows against the ROW statements, cells against the rows, and macros,
    # halos and rows against the core
    print("checking the sums")
    problems = []
    region_rows = float((grid.area * on_rows).sum())
    if abs(region_rows - row_area) > TOLERANCE * row_area:
        problems.append(f"the regions hold {region_rows:.1f} um2 of rows and the ROW statements {row_area:.1f} um2, "
                        "so rows overlap each other or a macro")
    cell_area = sum(area for (part, _), (_, area) in parts.items() if part != MACROS)
    cells_on_rows = float((cells_grid * on_rows).sum())
    if abs(cells_on_rows - cell_area) > TOLERANCE * cell_area:
        problems.append(f"{cell_area - cells_on_rows:.1f} um2 of the {cell_area:.1f} um2 of cells stand off the rows")
    overlaps = overlapping(instances)
    if overlaps:
        problems.append(f"{len(overlaps)} pairs of instances overlap, so their area counts twice: "
                        + ", ".join(f"{first} and {second}" for first, second in overlaps[:3]))
    macro_area = sum((box[2] - box[0]) * (box[3] - box[1]) for _, box in macros) * scale
    halo_area = float((grid.area * (label == 1)).sum())
    if abs(macro_area + halo_area + region_rows - core_area) > TOLERANCE * core_area:
        problems.append(f"macros {macro_area:.1f}, halos {halo_area:.1f} and rows {region_rows:.1f} um2 do not add "
                        f"up to the core's {core_area:.1f} um2, so macros overlap")

    # Sum each region's rows, cells by part and empty rows, and its empty rows under the stripes
    results = []
    for number, region in enumerate(regions[1:], start=1):
        inside = label == number
        under = inside & striped
        region_cells = {part: float((cover[part] * inside).sum()) for part in PARTS}
        result = {"rows": float((grid.area * inside * (rows > 0)).sum()), "cells": sum(region_cells.values()),
                  "parts": region_cells,
                  "striped": float((grid.area * under * (rows > 0)).sum() - (cells_grid * under).sum())}
        result["empty"] = result["rows"] - result["cells"]
        results.append((region, result))
    empty_area = sum(result["empty"] for region, result in results if region.kind != "halo")
    if abs(empty_area + cells_on_rows - row_area) > TOLERANCE * row_area:
        problems.append(f"empty rows {empty_area:.1f} and cells {cells_on_rows:.1f} um2 do not add up to the "
                        f"{row_area:.1f} um2 of rows")
    if problems:
        for problem in problems:
            print(f"FAIL: {problem}")
        sys.exit(1)
    print(f"  rows {row_area:.1f} um2 = cells {cells_on_rows:.1f} + empty {empty_area:.1f} um2; core {core_area:.1f} "
          f"um2 = macros {macro_area:.1f} + halos {halo_area:.1f} + rows {region_rows:.1f} um2")
    shown = [(region, result) for region, result in results
             if region.kind != "halo" and (result["rows"] or region.kind == "channel")]

    # Name a channel that has a placement region in it by the part outside the region
    def name_of(number):
        region = shown[number][0]
        if region.kind == "channel" and number + 1 < len(shown) and shown[number + 1][0].kind == "control":
            return f"{region.name}, outside {' and '.join(layout['regions'])}"
        return region.name

    # Write the area by part
    def entry(text, count, area, whole=True):
        return [text, f"{count:,}" if count is not None else "", f"{area:,.1f}",
                f"{100 * area / core_area:.1f}%" if whole else "", f"{100 * area / die_area:.1f}%"]

    taken = taken_spares(layout["nets"])
    table = [["part", "cells", "area (um2)", "of the core", "of the die"],
             entry(f"**{MACROS}**", *parts[(MACROS, None)])]
    units_found = sorted({unit for part, unit in parts if part == LOGIC},
                         key=lambda unit: (UNIT_ORDER.index(re.sub(r" \d+$", "", unit.split(",")[0]))
                                           if unit != UNASSIGNED else len(UNIT_ORDER), unit))
    table.append(entry(f"**{LOGIC}**", sum(parts[(LOGIC, unit)][0] for unit in units_found),
                       sum(parts[(LOGIC, unit)][1] for unit in units_found)))
    lanes = collections.defaultdict(lambda: [0, 0.0])
    for unit in units_found:
        if unit.startswith("lane "):
            lanes[unit.split(",")[0]][0] += parts[(LOGIC, unit)][0]
            lanes[unit.split(",")[0]][1] += parts[(LOGIC, unit)][1]
    for unit in units_found:
        lane = unit.split(",")[0]
        if lane in lanes:
            table.append(entry(f"{lane}, all", *lanes.pop(lane)))
        table.append(entry(unit, *parts[(LOGIC, unit)]))
    for part in PARTS[1:]:
        text = f"{part} ({len(taken)} taken by a change)" if part == SPARES else part
        table.append(entry(f"**{text}**", *parts[(part, None)]))
    table.append(entry("**empty rows**", None, empty_area))
    table += [entry(name_of(number), None, result["empty"]) for number, (_, result) in enumerate(shown)]
    table.append(entry("**halos, no rows**", None, halo_area))
    table.append(entry("**core**", len(instances), macro_area + cell_area + empty_area + halo_area))
    table.append(entry("**die edges, outside the core**", None, die_area - core_area, whole=False))
    table.append(entry("**die**", None, die_area, whole=False))

    # Write the rows by region, giving a channel with a placement region in it whole and then in parts
    def region_entry(text, region, rows_of, cells_of, striped):
        return [text, f"{region.low / units:.3f} to {region.high / units:.3f}", f"{rows_of:,.1f}", f"{cells_of:,.1f}",
                f"{rows_of - cells_of:,.1f}", f"{100 * cells_of / rows_of:.1f}%" if rows_of else "", f"{striped:,.1f}"]

    by_region = [["region", "x (um)", "rows (um2)", "cells (um2)", "empty (um2)", "density",
                  f"empty under {arguments.stripe_layer} stripes (um2)"]]
    for number, (region, result) in enumerate(shown):
        if name_of(number) != region.name:
            whole = [result[key] + shown[number + 1][1][key] for key in ("rows", "cells", "striped")]
            by_region.append(region_entry(f"**{region.name}**", region, *whole))
        by_region.append(region_entry(name_of(number), region, result["rows"], result["cells"], result["striped"]))
    under_stripes = sum(result["striped"] for _, result in results)
    by_region.append(["**all regions**", f"{core[0] / units:.3f} to {core[2] / units:.3f}", f"{row_area:,.1f}",
                      f"{cells_on_rows:,.1f}", f"{empty_area:,.1f}", f"{100 * cells_on_rows / row_area:.1f}%",
                      f"{under_stripes:,.1f}"])

    # Write the cells of each region by part, and how the logic cells found their units
    by_part = [["region"] + PARTS]
    for number, (region, result) in enumerate(shown):
        by_part.append([name_of(number)] + [f"{result['parts'][part]:,.1f}" for part in PARTS])
    found = [["unit found", "logic cells", "area (um2)"]]
    for how, text in (("name", "by instance name"), ("loads", "by the named cells that it drives"),
                      ("drivers", "by the named cells that drive it"), (None, "not assigned")):
        found.append([text, f"{assignment[how][0]:,}", f"{assignment[how][1]:,.1f}"])

    text = [".. Generated by scripts/area_breakdown.py (make area-breakdown); do not edit.",
            "",
            f"Record ``{arguments.record}``: ``{arguments.def_file}``, SHA-256 ``{layout['sha256']}``.",
            f"Core {(core[2] - core[0]) / units:.3f} x {(core[3] - core[1]) / units:.3f} um ({core_area:,.1f} um2), "
            f"die {(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um ({die_area:,.1f} um2), "
            f"{len(stripes)} reserved {arguments.stripe_layer} stripes.",
            ""]
    text += list_table(table, "Area by part")
    text += list_table(by_region, "Rows by region")
    text += list_table(by_part, "Cells by region and part (um2)")
    text += list_table(found, "Logic cells by how their unit was found")
    with open(arguments.table, "w") as handle:
        handle.write("\n".join(text))
    for row in table:
        print(f"  {row[0].strip('*'):50s} {row[1]:>7s} {row[2]:>9s} {row[3]:>6s} {row[4]:>6s}")
    for row in by_region[1:]:
        print(f"  {row[0].strip('*'):50s} density {row[5]:>6s}, empty {row[4]:>8s} um2, {row[6]:>7s} under stripes")
    print(f"wrote {arguments.table}")

    if arguments.picture:
        draw(arguments.picture, arguments.width, layout, instances, grid, label, regions, stripes, core)


def draw(path, width, layout, instances, grid, label, regions, stripes, core):
    """Draw the regions, macros, cells and stripes with KLayout, and save them as a PNG."""
    import klayout.db as db
    import klayout.lay as lay

    units = layout["units"]
    die = layout["die"]
    palette = {"channel": [0x9fd89f, 0x6cc06c, 0xc2e8a8], "control": [0xf3e37c], "beside": [0xf7c68a],
               "strip": [0xe88080], "edge": [0xc8c8c8], "halo": [0xb7a0d8]}
    grouped = {"strip": "pin-edge strips", "beside": "beside the macros", "halo": "halos, no rows",
               "edge": "die edges"}
    drawing = db.Layout()
    drawing.dbu = 1.0 / units
    top = drawing.create_cell("regions")

    # Give each kind of region a layer, and each channel its own
    layers = {}
    legend = []

    def layer_for(text, colour, pattern=0, transparent=False, frame=0):
        if text not in layers:
            layers[text] = drawing.layer(len(layers) + 1, 0)
            legend.append((text, layers[text], colour, pattern, transparent, frame))
        return layers[text]

    # Merge each region's pieces into polygons
    for number, region in enumerate(regions[1:], start=1):
        shapes = db.Region()
        for j, i in zip(*np.nonzero(label == number)):
            shapes.insert(db.Box(grid.xs[i], grid.ys[j], grid.xs[i + 1], grid.ys[j + 1]))
        if shapes.is_empty():
            continue
        colours = palette[region.kind]
        shade = colours[sum(1 for other in regions[1:number] if other.kind == region.kind) % len(colours)]
        top.shapes(layer_for(grouped.get(region.kind, region.name), shade)).insert(shapes.merged())

    # Add the die's edges, macros, cells, stripes and outline
    margin = db.Region(db.Box(*die)) - db.Region(db.Box(*core))
    top.shapes(layer_for("die edges", palette["edge"][0])).insert(margin)
    macro_layer = layer_for("SRAM macros", 0x707070, pattern=5, frame=2)
    cell_layer = layer_for("placed cells", 0x303030)
    for _, _, part, box in instances:
        top.shapes(macro_layer if part == MACROS else cell_layer).insert(db.Box(*box))
    stripe_layer = layer_for("reserved stripes", 0x2040d0, pattern=9, transparent=True, frame=1)
    for box in stripes:
        top.shapes(stripe_layer).insert(db.Box(*box))
    outline = drawing.layer(120, 0)
    labels = drawing.layer(121, 0)
    top.shapes(outline).insert(db.Box(*die))

    # Put the legend to the right of the die
    size = die[3] - die[1]
    step = size // max(14, len(legend))
    left = die[2] + step // 2
    for row, (text, layer, *_) in enumerate(legend):
        bottom = die[3] - (row + 1) * step
        top.shapes(layer).insert(db.Box(left, bottom, left + step * 6 // 10, bottom + step * 6 // 10))
        top.shapes(labels).insert(db.Text(text, db.Trans(left + step, bottom + step // 10)))
    right = left + size // 14 * 9

    # Colour the layers and save the picture
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("default-text-size", str(step * 0.45 / units))
    view.set_config("text-font", "0")
    index = view.show_layout(drawing, True)
    view.clear_layers()
    for _, layer, colour, pattern, transparent, frame in legend + [("", outline, 0, 1, False, 2),
                                                                   ("", labels, 0, 1, False, 0)]:
        properties = lay.LayerProperties()
        properties.source = f"{drawing.get_info(layer).layer}/0@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = pattern
        properties.transparent = transparent
        properties.width = frame
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    border = step // 4
    view.zoom_box(db.DBox(db.Box(die[0] - border, die[1] - border, right, die[3] + border)) * drawing.dbu)
    aspect = (die[3] - die[1] + 2 * border) / (right - die[0] + border)
    view.save_image(path, width, round(width * aspect))
    print(f"wrote {path}")


if __name__ == "__main__":
    main()
