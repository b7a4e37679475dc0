#!/usr/bin/env python3
"""Write the signal pins of a routed DEF as place_pin commands, for a layout that keeps its boundary.

Each signal pin must have one rectangle on one layer, placed or fixed with orientation N. Supply pins
(SPECIAL) are left out, since the power stage draws the straps. The output names the DEF and its
SHA-256, and says that it is generated.

For a narrower outline (--die-width), the west pins stay, the east pins move to the new east edge at
their y, and the south group moves as one, in order and at its pitch, to centre on --south-centre.
"""

import argparse
import hashlib
import re
import sys

PIN = re.compile(r"^\s*- (\S+) \+ NET (\S+)(.*)$")
LAYER = re.compile(r"^\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
DIE = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;")
PLACE = re.compile(r"^\s*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;")


def read_pins(path):
    units = None
    die = None
    pins = []
    current = None
    inside = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = DIE.match(line)
            if match:
                die = tuple(map(int, match.groups()))
            if line.startswith("PINS "):
                inside = True
                continue
            if line.startswith("END PINS"):
                break
            if not inside:
                continue
            match = PIN.match(line)
            if match:
                special = "+ SPECIAL" in match.group(3)
                current = None if special else {"name": match.group(1), "rects": [], "line": number}
                if current:
                    pins.append(current)
                continue
            if current is None:
                continue
            match = LAYER.match(line)
            if match:
                current["rects"].append((match.group(1), *map(int, match.groups()[1:])))
                continue
            match = PLACE.match(line)
            if match:
                current["at"] = (int(match.group(1)), int(match.group(2)), match.group(3))
    if units is None:
        sys.exit(f"{path}: no UNITS line")
    if die is None:
        sys.exit(f"{path}: no DIEAREA line")
    if not pins:
        sys.exit(f"{path}: no signal pins")
    for pin in pins:
        if len(pin["rects"]) != 1 or "at" not in pin:
            sys.exit(f"{path}:{pin['line']}: pin {pin['name']} has {len(pin['rects'])} shapes or no place")
        if pin["at"][2] != "N":
            sys.exit(f"{path}:{pin['line']}: pin {pin['name']} is turned {pin['at'][2]}")
    return units, die, pins


def edge_of(pin, die):
    """The die edge that a pin's centre lies on."""
    layer, x0, y0, x1, y1 = pin["rects"][0]
    x = pin["at"][0] + (x0 + x1) / 2
    y = pin["at"][1] + (y0 + y1) / 2
    reach = max(x1 - x0, y1 - y0)
    for name, distance in (("west", x - die[0]), ("east", die[2] - x), ("south", y - die[1]), ("north", die[3] - y)):
        if 0 <= distance <= reach:
            return name
    sys.exit(f"pin {pin['name']} at ({x}, {y}) lies on no edge of the die")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--name", required=True, help="the name of the layout in the header")
    parser.add_argument("--out", required=True)
    parser.add_argument("--die-width", type=float, help="width in um of a narrower die of the same height")
    parser.add_argument("--south-centre", type=float, help="x in um on which to centre the south group")
    parser.add_argument("--south-grid", type=float, default=0.048,
                        help="track pitch in um of the south pins' layer, which the group's move keeps")
    args = parser.parse_args()
    if (args.die_width is None) != (args.south_centre is None):
        sys.exit("--die-width and --south-centre go together")
    units, die, pins = read_pins(args.def_path)
    east_shift = south_shift = 0
    if args.die_width is not None:
        south = [pin for pin in pins if edge_of(pin, die) == "south"]
        if not south:
            sys.exit(f"{args.def_path}: no pins on the south edge")
        xs = [pin["at"][0] + (pin["rects"][0][1] + pin["rects"][0][3]) / 2 for pin in south]
        grid = round(args.south_grid * units)
        south_shift = grid * round((args.south_centre * units - (min(xs) + max(xs)) / 2) / grid)
        east_shift = round(args.die_width * units) - die[2]
        for pin in pins:
            edge = edge_of(pin, die)
            if edge == "north":
                sys.exit(f"pin {pin['name']} is on the north edge, which a narrower die does not move")
            shift = {"east": east_shift, "south": south_shift}.get(edge, 0)
            pin["at"] = (pin["at"][0] + shift, pin["at"][1], pin["at"][2])
        low = min(xs) + south_shift
        high = max(xs) + south_shift
        if low < 0 or high > args.die_width * units:
            sys.exit(f"the south group would span {low / units:.3f} to {high / units:.3f} um, outside the die")
        print(f"south group centred on {(low + high) / 2 / units:.3f} um ({low / units:.3f} to {high / units:.3f} um), "
              f"east pins moved by {east_shift / units:.3f} um")
    digest = hashlib.sha256(open(args.def_path, "rb").read()).hexdigest()
    lines = [
        f"# Pins of {args.name}",
        f"# Generated by scripts/pins_from_def.py from a DEF with SHA-256 {digest};",
        "# do not edit.",
        "",
    ]
    if args.die_width is not None:
        lines[2:2] = [f"# with a die {args.die_width:g} um wide and the south group centred on {args.south_centre:g} um;"]
    for pin in sorted(pins, key=lambda pin: pin["name"]):
        layer, x0, y0, x1, y1 = pin["rects"][0]
        x, y, _ = pin["at"]
        centre = ((x + (x0 + x1) / 2) / units, (y + (y0 + y1) / 2) / units)
        size = ((x1 - x0) / units, (y1 - y0) / units)
        lines.append(f"place_pin -pin_name {{{pin['name']}}} -layer {layer} -location {{{centre[0]:g} {centre[1]:g}}} "
                     f"-pin_size {{{size[0]:g} {size[1]:g}}}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrote {len(pins)} pins to {args.out}")


if __name__ == "__main__":
    main()
