#!/usr/bin/env python3
"""Routing usage of a global route by floorplan region, from the congestion picture's table.

The table (make's grt_congestion.csv) gives the usage of each routing cell in percent over all signal
layers. The regions come from the DEF: the macro columns, the channels between them, the strip along
the south edge that the south pins feed, and the macros themselves.
"""

import argparse
import csv
import re
import sys

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")
DIE = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;")
SIZE = re.compile(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;")
SOUTH_STRIP_UM = 6.0


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                match = SIZE.match(line)
                if match and name:
                    sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_def(path, sizes):
    units = None
    die = None
    macros = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = DIE.match(line)
            if match:
                die = tuple(map(int, match.groups()))
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = COMPONENT.match(line) if inside else None
            if match and match.group(2) in sizes:
                width, height = sizes[match.group(2)]
                if match.group(5) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(match.group(3)) / units, int(match.group(4)) / units
                macros.append((match.group(1), x, y, x + width, y + height))
    if units is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA line")
    if not macros:
        fail(f"{path} places none of the macros")
    return tuple(value / units for value in die), macros


def columns_of(macros):
    """Group the macros into columns of overlapping x ranges, west to east."""
    columns = []
    for _, x0, _, x1, _ in sorted(macros, key=lambda macro: macro[1]):
        if columns and x0 < columns[-1][1]:
            columns[-1][1] = max(columns[-1][1], x1)
        else:
            columns.append([x0, x1])
    return columns


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--csv", required=True, help="usage table of the congestion picture")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the macros")
    parser.add_argument("--out", help="reStructuredText table to write")
    args = parser.parse_args()

    die, macros = read_def(args.def_path, macro_sizes(args.lef))
    columns = columns_of(macros)
    if len(columns) == 4:
        names = ["west column", "west channel", "bank column", "middle channel", "turn column", "east channel",
                 "east column"]
    else:
        names = []
        for index in range(len(columns)):
            names.append(f"column {index + 1}")
            if index + 1 < len(columns):
                names.append(f"channel {index + 1}")
    bands = []
    for index, (x0, x1) in enumerate(columns):
        bands.append((x0, x1))
        if index + 1 < len(columns):
            bands.append((x1, columns[index + 1][0]))
    regions = {name: [] for name in names}
    regions["south edge strip"] = []
    regions["over macros"] = []
    rows = 0
    with open(args.csv) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if not header or header[:4] != ["x0", "y0", "x1", "y1"]:
            fail(f"{args.csv} does not start with the header x0,y0,x1,y1,value")
        for number, row in enumerate(reader, 2):
            try:
                x0, y0, x1, y1, value = map(float, row)
            except ValueError:
                fail(f"{args.csv}:{number}: cannot read {row}")
            rows += 1
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            if any(mx0 <= x < mx1 and my0 <= y < my1 for _, mx0, my0, mx1, my1 in macros):
                regions["over macros"].append(value)
                continue
            for name, (bx0, bx1) in zip(names, bands):
                if bx0 <= x < bx1:
                    regions[name].append(value)
            if y < die[1] + SOUTH_STRIP_UM:
                regions["south edge strip"].append(value)
    if rows == 0:
        fail(f"{args.csv} holds no routing cells")

    lines = [".. list-table::", "   :header-rows: 1", "", "   * - region", "     - routing cells",
             "     - mean usage", "     - highest usage", "     - cells above 100%"]
    for name, values in regions.items():
        if not values:
            continue
        above = sum(1 for value in values if value > 100.0)
        lines += [f"   * - {name}", f"     - {len(values)}", f"     - {sum(values) / len(values):.1f}%",
                  f"     - {max(values):.1f}%", f"     - {above} ({100.0 * above / len(values):.2f}%)"]
        print(f"{name}: {len(values)} cells, mean {sum(values) / len(values):.1f}%, highest {max(values):.1f}%, "
              f"{above} above 100%")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
