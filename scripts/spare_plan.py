#!/usr/bin/env python3
"""Spare module plan of a routed render engine."""
import argparse
import math
import re
import sys
import tomllib

SITE_HEIGHT = 0.27
FILL = re.compile(r"^(FILLER|DECAP)")


def read_lef(paths):
    """Return {master: (width, height, [input pins], [output pins])} from LEF files."""
    cells = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                    cells[master] = [0.0, 0.0, [], []]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    cells[master][0] = float(words[1])
                    cells[master][1] = float(words[3])
                elif master and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif master and pin and words[:1] == ["DIRECTION"]:
                    if words[1] == "INPUT":
                        cells[master][2].append(pin)
                    elif words[1] == "OUTPUT":
                        cells[master][3].append(pin)
                elif master and words[:1] == ["END"] and words[1:2] == [master]:
                    master = None
                    pin = None
    return cells


def read_def(path):
    """Return units, die, rows and components of a DEF, reading COMPONENTS line by line."""
    rows = []
    components = []
    scale = None
    die = None
    in_components = False
    place = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
    with open(path) as handle:
        for line in handle:
            if in_components:
                if line.startswith("END COMPONENTS"):
                    break
                match = place.match(line)
                if match:
                    name, master, status, x, y, orient = match.groups()
                    components.append((name.replace("\\", ""), master, int(x), int(y), orient))
                continue
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("ROW "):
                words = line.split()
                rows.append({"x": int(words[3]), "y": int(words[4]), "orient": words[5],
                             "count": int(words[7]), "step": int(words[11])})
            elif line.startswith("COMPONENTS"):
                in_components = True
    if scale is None or die is None or not rows or not components:
        sys.exit(f"{path}: no units, die area, rows or placed components")
    return scale, die, rows, components


def nearest_open(x, y, reach, blocked, scale, core):
    """Return the point nearest (x, y), within reach in x and y, that no macro or pin band covers."""
    margin = 3.0
    candidates = []
    steps = int(reach / 0.5)
    for i in range(-steps, steps + 1):
        for j in range(-steps, steps + 1):
            candidates.append((abs(i) + abs(j), x + 0.5 * i, y + 0.5 * j))
    for _, cx, cy in sorted(candidates):
        if not (core[0] / scale + margin <= cx <= core[2] / scale - margin
                and core[1] / scale + margin <= cy <= core[3] / scale - margin):
            continue
        if any(box[0] / scale - margin <= cx <= box[2] / scale + margin
               and box[1] / scale - margin <= cy <= box[3] / scale + margin for box in blocked):
            continue
        return (cx, cy)
    return None


def pin_bands(macros, keepout):
    """Return each macro's box and the band in front of its pins, keepout wide, in database units."""
    # The SRAMs' pins lie on one edge: west when placed N, east when placed FN.
    blocked = []
    for name, master, x0, y0, x1, y1, orient in macros:
        blocked.append((x0, y0, x1, y1))
        if orient in ("N", "FS"):
            blocked.append((x0 - keepout, y0, x0, y1))
        else:
            blocked.append((x1, y0, x1 + keepout, y1))
    return blocked


def core_of(rows, height):
    """Return the box that the rows cover, in database units."""
    step = rows[0]["step"]
    return (min(row["x"] for row in rows), min(row["y"] for row in rows),
            max(row["x"] + row["count"] * step for row in rows), max(row["y"] for row in rows) + height)


def grid_points(core, level, blocked, scale):
    """Return (module, x, y, lattice x, lattice y) in um for every lattice point that finds an open place."""
    core_x0, core_y0, core_x1, core_y1 = core
    pitch = level["pitch_um"]
    origin = level.get("origin_um", [pitch / 2, pitch / 2])
    points = []
    columns = int((core_x1 - core_x0) / scale // pitch)
    lines = int((core_y1 - core_y0) / scale // pitch)
    for column in range(columns + 1):
        for line in range(lines + 1):
            x = core_x0 / scale + origin[0] + column * pitch
            y = core_y0 / scale + origin[1] + line * pitch
            if x > core_x1 / scale or y > core_y1 / scale:
                continue
            point = nearest_open(x, y, pitch / 2, blocked, scale, core)
            if point:
                points.append((f"spare_g{column:02d}_{line:02d}", *point, x, y))
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="released routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--settings", required=True, help="spare settings (TOML)")
    parser.add_argument("--level", required=True)
    parser.add_argument("--tcl", required=True, help="plan for the ECO script")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    with open(args.settings, "rb") as handle:
        settings = tomllib.load(handle)
    if args.level not in settings:
        sys.exit(f"{args.settings} has no section for {args.level}")
    level = settings[args.level]
    placement = settings["placement"]
    module_cells = []
    for master, count in settings["module"]["cells"]:
        module_cells += [master] * count
    tie_low = settings["module"]["tie_low"]
    tie_high = settings["module"]["tie_high"]

    lef = read_lef(args.lef)
    for master in module_cells + [tie_low, tie_high]:
        if master not in lef:
            sys.exit(f"{master} is in no LEF given")
    print(f"reading {args.def_path}")
    scale, die, rows, components = read_def(args.def_path)
    step = rows[0]["step"]
    height = round(SITE_HEIGHT * scale)

    # Mark every site that a cell other than fill takes
    print(f"marking the sites of {len(components)} components")
    rows_at = {}
    for index, row in enumerate(rows):
        rows_at.setdefault(row["y"], []).append(index)
        row["taken"] = bytearray(row["count"])
        row["fill"] = bytearray(row["count"])
    row_ys = sorted(rows_at)
    macros = []
    cell_area = 0.0
    macro_area = 0.0
    for name, master, x, y, orient in components:
        if master not in lef:
            sys.exit(f"{name}: master {master} is in no LEF given")
        width = round(lef[master][0] * scale)
        tall = round(lef[master][1] * scale)
        if orient in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        filler = bool(FILL.match(master))
        if tall > height:
            macros.append((name, master, x, y, x + width, y + tall, orient))
            macro_area += width * tall / scale ** 2
        elif not filler and not master.startswith("TAPCELL"):
            cell_area += width * tall / scale ** 2
        if tall <= height:
            overlapped = rows_at.get(y, [])
        else:
            overlapped = [index for row_y in row_ys if row_y < y + tall and row_y + height > y
                          for index in rows_at[row_y]]
        for index in overlapped:
            row = rows[index]
            first = max(0, (x - row["x"]) // step)
            last = min(row["count"], -(-(x + width - row["x"]) // step))
            marks = row["fill"] if filler else row["taken"]
            for site in range(first, last):
                marks[site] = 1

    # Keep modules out of the macros and the band in front of their pins
    blocked = pin_bands(macros, round(placement["pin_keepout_um"] * scale))
    for box in blocked:
        for row in rows:
            if row["y"] + height <= box[1] or row["y"] >= box[3]:
                continue
            first = max(0, (box[0] - row["x"]) // step)
            last = min(row["count"], -(-(box[2] - row["x"]) // step))
            for site in range(first, last):
                row["taken"][site] = 1

    # Lay the grid over the core
    core = core_of(rows, height)
    pitch = level["pitch_um"]
    if pitch > 30.0:
        sys.exit(f"pitch {pitch} um is over 30 um")
    points = [point[:3] for point in grid_points(core, level, blocked, scale)]
    for index, (x, y) in enumerate(level["dense"]):
        points.append((f"spare_d{index:02d}", x, y))
    print(f"{len(points)} modules: pitch {pitch} um, {len(level['dense'])} beside the register interface")

    # Place each module's cells on free sites nearest its point, widest first
    spread = round(placement["spread_um"] * scale)
    side = placement["side_sites"]
    placed = []
    ties = []
    report = []
    filler_sites = 0
    for module, px, py in points:
        cx, cy = round(px * scale), round(py * scale)
        masters = [tie_low, tie_high] + sorted(module_cells, key=lambda master: -lef[master][0])
        names = [f"{module}_tielo", f"{module}_tiehi"]
        counts = {}
        for master in masters[2:]:
            kind = master.split("_")[0].lower()
            names.append(f"{module}_{kind}_{counts.get(kind, 0)}")
            counts[kind] = counts.get(kind, 0) + 1
        farthest = 0.0
        for name, master in zip(names, masters):
            sites = round(lef[master][0] * scale) // step
            best = None
            for row in rows:
                ry = row["y"] + height // 2
                if abs(ry - cy) > spread:
                    continue
                first = max(side, (cx - spread - row["x"]) // step)
                last = min(row["count"] - sites - side, (cx + spread - row["x"]) // step)
                taken = row["taken"]
                fill = row["fill"]
                for site in range(first, last + 1):
                    window = range(site - side, site + sites + side)
                    if any(taken[index] for index in window):
                        continue
                    if not all(fill[index] for index in range(site, site + sites)):
                        continue
                    x = row["x"] + site * step
                    distance = abs(x + sites * step / 2 - cx) + abs(ry - cy)
                    if best is None or distance < best[0]:
                        best = (distance, row, site, x)
            if best is None:
                sys.exit(f"{module}: no free sites for {master} within {placement['spread_um']} um of "
                         f"({px}, {py})")
            distance, row, site, x = best
            for index in range(site - side, site + sites + side):
                row["taken"][index] = 1
            filler_sites += sites
            farthest = max(farthest, distance / scale)
            placed.append((name, master, x, row["y"], row["orient"], module))
            if master not in (tie_low, tie_high):
                for number, pin in enumerate(lef[master][2]):
                    ties.append((name, pin, f"{module}_{'high' if number % 2 else 'low'}"))
        report.append((module, px, py, len(names), farthest))

    # Measure how far each logic cell lies from the nearest module
    centres = [(px * scale, py * scale) for _, px, py, _, _ in report]
    farthest_cell = 0.0
    logic_cells = 0
    within = 0
    for name, master, x, y, orient in components:
        if FILL.match(master) or master.startswith("TAPCELL") or lef[master][1] * scale > height:
            continue
        cell_x = x + lef[master][0] * scale / 2
        cell_y = y + height / 2
        nearest = min(math.hypot(cell_x - px, cell_y - py) for px, py in centres)
        farthest_cell = max(farthest_cell, nearest / scale)
        logic_cells += 1
        within += nearest <= 20.0 * scale

    # Write the plan for the ECO script
    with open(args.tcl, "w") as handle:
        handle.write(f"# Spare plan of {args.level}, written by scripts/spare_plan.py from {args.def_path}\n")
        handle.write(f"set spare_units {scale}\n")
        handle.write("set spare_modules {\n")
        for module, px, py, count, farthest in report:
            handle.write(f"    {{{module} {px:.3f} {py:.3f}}}\n")
        handle.write("}\nset spare_cells {\n")
        for name, master, x, y, orient, module in placed:
            handle.write(f"    {{{name} {master} {x} {y} {orient} {module}}}\n")
        handle.write("}\nset spare_ties {\n")
        for name, pin, net in ties:
            handle.write(f"    {{{name} {pin} {net}}}\n")
        handle.write("}\n")

    # Report the plan
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / scale ** 2
    spare_area = sum(lef[master][0] * lef[master][1] for _, master, *_ in placed)
    with open(args.report, "w") as handle:
        handle.write(f"spare plan of {args.level} from {args.def_path}\n")
        handle.write(f"modules {len(report)}, cells {len(placed)}, inputs tied {len(ties)}\n")
        handle.write(f"grid pitch {pitch} um, modules beside the register interface {len(level['dense'])}\n")
        handle.write(f"filler sites taken {filler_sites}, spare area {spare_area:.1f} um2\n")
        handle.write(f"farthest logic cell from a module {farthest_cell:.1f} um, "
                     f"{100 * within / logic_cells:.1f}% of {logic_cells} within 20 um\n")
        handle.write(f"core {core_area:.1f} um2, cells {cell_area:.1f} um2, macros {macro_area:.1f} um2\n")
        handle.write(f"utilization before {100 * (cell_area + macro_area) / core_area:.2f}%, after "
                     f"{100 * (cell_area + macro_area + spare_area) / core_area:.2f}%\n")
        handle.write("module x_um y_um cells farthest_um\n")
        for module, px, py, count, farthest in report:
            handle.write(f"{module} {px:.1f} {py:.1f} {count} {farthest:.2f}\n")
    print(open(args.report).read().split("module x_um")[0], end="")


if __name__ == "__main__":
    main()
