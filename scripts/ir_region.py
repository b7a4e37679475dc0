#!/usr/bin/env python3
"""Worst static IR drop inside a region around one macro, from sign-off's voltage tables.

Sign-off writes the voltage of every supply pin of every instance (ir/NET.voltage.csv). A power net
drops below the supply and a ground net rises above zero, so the drop is the supply less the voltage
on a power net and the voltage itself on a ground net.
"""

import argparse
import csv
import re
import sys

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")
SIZE = re.compile(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;")
COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def macro_box(def_path, lef_paths, pattern):
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                match = SIZE.match(line)
                if match and name:
                    sizes[name] = (float(match.group(1)), float(match.group(2)))
    found = []
    units = None
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = COMPONENT.match(line)
            if match and match.group(2) in sizes and re.search(pattern, match.group(1)):
                found.append(match.groups())
    if units is None:
        fail(f"{def_path} has no UNITS line")
    if len(found) != 1:
        fail(f"{len(found)} macros of {def_path} match {pattern}")
    name, master, x, y, orient = found[0]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x0, y0 = int(x) / units, int(y) / units
    return name, (x0, y0, x0 + width, y0 + height)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the macros")
    parser.add_argument("--macro", required=True, help="pattern of the macro's instance name")
    parser.add_argument("--margin", type=float, default=10.0, help="um around the macro that the region takes in")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage")
    parser.add_argument("--power", nargs="+", required=True, help="voltage tables of the power nets")
    parser.add_argument("--ground", nargs="+", required=True, help="voltage tables of the ground nets")
    args = parser.parse_args()

    name, box = macro_box(args.def_path, args.lef, args.macro)
    region = (box[0] - args.margin, box[1] - args.margin, box[2] + args.margin, box[3] + args.margin)
    print(f"region: {name} at ({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f}) um, "
          f"with {args.margin:.1f} um around it")
    status = 0
    for kind, paths in (("power", args.power), ("ground", args.ground)):
        for path in paths:
            worst_all = worst_in = None
            count_in = 0
            with open(path) as handle:
                reader = csv.reader(handle)
                if next(reader, None) != COLUMNS:
                    fail(f"{path} does not start with the columns {','.join(COLUMNS)}")
                for number, row in enumerate(reader, 2):
                    try:
                        x, y, volts = float(row[3]), float(row[4]), float(row[5])
                    except (IndexError, ValueError):
                        fail(f"{path}:{number}: cannot read {row}")
                    drop = args.supply - volts if kind == "power" else volts
                    point = (drop, row[0], x, y)
                    if worst_all is None or point > worst_all:
                        worst_all = point
                    if region[0] <= x <= region[2] and region[1] <= y <= region[3]:
                        count_in += 1
                        if worst_in is None or point > worst_in:
                            worst_in = point
            if worst_all is None:
                fail(f"{path} holds no pins")
            if worst_in is None:
                print(f"{path}: no supply pin in the region")
                status = 1
                continue
            print(f"{path}: worst drop {1000 * worst_all[0]:.2f} mV ({100 * worst_all[0] / args.supply:.2f}%) at "
                  f"{worst_all[1]} ({worst_all[2]:.1f}, {worst_all[3]:.1f}); in the region {1000 * worst_in[0]:.2f} mV "
                  f"({100 * worst_in[0] / args.supply:.2f}%) at {worst_in[1]} ({worst_in[2]:.1f}, {worst_in[3]:.1f}), "
                  f"{count_in} pins")
    return status


if __name__ == "__main__":
    sys.exit(main())
