#!/usr/bin/env python3
"""Pins of a narrower layout against a released one of the same height, edge by edge.

West pins must stand where they stood. East pins keep their y and their distance from the east
edge. The south group keeps its order, its pitch and its y, moved as one along x. Every pin keeps its
name, direction, layer and shape, and the die keeps its height. Supply pins are left out, because
the power grid follows the width.
"""

import argparse
import re
import sys

DIE = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;")
PIN = re.compile(r"^\s*- (\S+) \+ NET (\S+)(.*)$")
DIRECTION = re.compile(r"\+ DIRECTION (\S+)")
LAYER = re.compile(r"^\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACE = re.compile(r"^\s*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;")


def read(path):
    units = None
    die = None
    pins = {}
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
                current = None
                if "+ SPECIAL" not in match.group(3):
                    direction = DIRECTION.search(match.group(3))
                    current = {"direction": direction.group(1) if direction else None, "shapes": [], "line": number}
                    pins[match.group(1)] = current
                continue
            if current is None:
                continue
            match = LAYER.match(line)
            if match:
                current["shapes"].append((match.group(1), *map(int, match.groups()[1:])))
            match = PLACE.match(line)
            if match:
                current["at"] = (int(match.group(1)), int(match.group(2)), match.group(3))
    if units is None or die is None:
        sys.exit(f"FAIL {path}: no UNITS or DIEAREA line")
    if not pins:
        sys.exit(f"FAIL {path}: no signal pins")
    for name, pin in pins.items():
        if len(pin["shapes"]) != 1 or "at" not in pin:
            sys.exit(f"FAIL {path}:{pin['line']}: pin {name} has {len(pin['shapes'])} shapes or no place")
        layer, x0, y0, x1, y1 = pin["shapes"][0]
        pin["layer"] = layer
        pin["size"] = (x1 - x0, y1 - y0)
        pin["x"] = pin["at"][0] + (x0 + x1) / 2
        pin["y"] = pin["at"][1] + (y0 + y1) / 2
    return units, die, pins


def edge(pin, die):
    reach = max(pin["size"])
    for name, distance in (("west", pin["x"] - die[0]), ("east", die[2] - pin["x"]), ("south", pin["y"] - die[1]),
                           ("north", die[3] - pin["y"])):
        if 0 <= distance <= reach:
            return name
    return "inside"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--released", required=True, help="DEF of the released layout")
    parser.add_argument("--new", required=True, help="DEF of the narrower layout")
    args = parser.parse_args()
    units, old_die, old = read(args.released)
    new_units, new_die, new = read(args.new)
    faults = []
    if new_units != units:
        faults.append(f"the DEFs have {units} and {new_units} units a micron")
    if new_die[3] - new_die[1] != old_die[3] - old_die[1]:
        faults.append(f"die height {(new_die[3] - new_die[1]) / units:.3f} um, released "
                      f"{(old_die[3] - old_die[1]) / units:.3f} um")
    for name in sorted(set(old) - set(new)):
        faults.append(f"pin {name} is missing")
    for name in sorted(set(new) - set(old)):
        faults.append(f"pin {name} is not in the released layout")

    # Compare each pin's kind and place by its released edge
    south = []
    counts = {}
    for name in sorted(set(old) & set(new)):
        before, after = old[name], new[name]
        side = edge(before, old_die)
        counts[side] = counts.get(side, 0) + 1
        if edge(after, new_die) != side:
            faults.append(f"pin {name} is on the {edge(after, new_die)} edge, released on the {side}")
            continue
        for key in ("direction", "layer", "size"):
            if before[key] != after[key]:
                faults.append(f"pin {name} has {key} {after[key]}, released {before[key]}")
        if after["y"] != before["y"] and side in ("west", "east", "south"):
            faults.append(f"pin {name} at y {after['y'] / units:.3f} um, released {before['y'] / units:.3f} um")
        if side == "west" and after["x"] != before["x"]:
            faults.append(f"west pin {name} at x {after['x'] / units:.3f} um, released {before['x'] / units:.3f} um")
        if side == "east" and new_die[2] - after["x"] != old_die[2] - before["x"]:
            faults.append(f"east pin {name} stands {(new_die[2] - after['x']) / units:.3f} um from the edge, released "
                          f"{(old_die[2] - before['x']) / units:.3f} um")
        if side == "north":
            faults.append(f"pin {name} is on the north edge, which this comparison does not cover")
        if side == "south":
            south.append((before["x"], after["x"], name))

    # The south group moves as one
    if south:
        shifts = sorted({after - before for before, after, _ in south})
        if len(shifts) != 1:
            moved = sorted(south, key=lambda pin: pin[1] - pin[0])
            faults.append(f"the south pins move by {len(shifts)} different amounts, from "
                          f"{shifts[0] / units:.3f} um ({moved[0][2]}) to {shifts[-1] / units:.3f} um ({moved[-1][2]})")
        order_before = [name for _, _, name in sorted(south)]
        order_after = [name for _, _, name in sorted(south, key=lambda pin: pin[1])]
        if order_before != order_after:
            first = next(index for index, pair in enumerate(zip(order_before, order_after)) if pair[0] != pair[1])
            faults.append(f"the south order differs from pin {first}: {order_after[first]} where "
                          f"{order_before[first]} stood")
        low = min(after for _, after, _ in south) / units
        high = max(after for _, after, _ in south) / units
        print(f"south group of {len(south)} pins moved by {shifts[0] / units:.3f} um, now {low:.3f} to {high:.3f} um")
    print(f"compared {sum(counts.values())} pins: " + ", ".join(f"{count} {side}" for side, count in sorted(counts.items())))
    for fault in faults[:40]:
        print(f"  {fault}")
    if faults:
        print(f"FAIL edge pins: {len(faults)} differences")
        return 1
    print("PASS edge pins: west pins in place, east pins at their y and edge distance, south group in order and pitch")
    return 0


if __name__ == "__main__":
    sys.exit(main())
