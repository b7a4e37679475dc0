#!/usr/bin/env python3
"""Boundary arcs of two hand-off Liberty views, pin by pin."""
import argparse
import fnmatch
import re
import sys

PIN = re.compile(r'^\s*pin\("?([^")]+)"?\)\s*\{')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"?([^";]+)"?\s*;')
KIND = re.compile(r'^\s*timing_type\s*:\s*"?([^";]+)"?\s*;')
TABLE = re.compile(r'^\s*(\w+)\s*\(\s*[\w.]*\s*\)\s*\{')
CAPACITANCE = re.compile(r'^\s*capacitance\s*:\s*([-\d.eE+]+)\s*;')
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def read_arcs(path):
    """Return {(pin, related pin, timing type, table): [values]} and {pin: capacitance}."""
    arcs = {}
    capacitance = {}
    pin = related = kind = table = None
    collecting = False
    values = []
    with open(path) as handle:
        for line in handle:
            found = PIN.match(line)
            if found:
                pin, related, kind, table = found.group(1), None, None, None
                continue
            if pin is None:
                continue
            found = CAPACITANCE.match(line)
            if found and pin not in capacitance:
                capacitance[pin] = float(found.group(1))
            found = RELATED.match(line)
            if found:
                related = found.group(1)
                continue
            found = KIND.match(line)
            if found:
                kind = found.group(1)
                continue
            found = TABLE.match(line)
            if found and found.group(1) == "timing":
                related, kind, table = None, None, None
                continue
            if found and found.group(1) not in ("pin", "bus"):
                table = found.group(1)
                continue
            if table and "values" in line:
                collecting = True
                values = []
            if collecting:
                values += [float(number) for number in NUMBER.findall(line.split("values", 1)[-1])]
                if ");" in line:
                    collecting = False
                    arcs[(pin, related, kind or "combinational", table)] = values
    if not arcs:
        sys.exit(f"{path}: no timing arc found")
    return arcs, capacitance


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", nargs="+", required=True, help="Liberty views of the earlier layout")
    parser.add_argument("--after", nargs="+", required=True, help="Liberty views of the new layout, in the same order")
    parser.add_argument("--pins", nargs="+", default=["ahb_*"], help="patterns of the pins to compare")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if len(args.before) != len(args.after):
        sys.exit("give as many views after as before")

    lines = [f"arcs of pins {' '.join(args.pins)}: largest change of any table value, after less before, in the views' units"]
    faults = []
    for before_path, after_path in zip(args.before, args.after):
        print(f"comparing {after_path} with {before_path}")
        before, before_cap = read_arcs(before_path)
        after, after_cap = read_arcs(after_path)
        keys = sorted((key for key in set(before) | set(after) if any(fnmatch.fnmatch(key[0], pattern) for pattern in args.pins)),
                      key=lambda key: tuple(part or "" for part in key))
        if not keys:
            faults.append(f"{after_path}: no arc of a pin {' '.join(args.pins)}")
            continue
        worst = {}
        for key in keys:
            if key not in before or key not in after:
                faults.append(f"{after_path}: arc {' '.join(str(part) for part in key)} is only in one view")
                continue
            table = key[3]
            if len(before[key]) == len(after[key]):
                move = max(after[key][index] - before[key][index] for index in range(len(before[key])))
                fall = min(after[key][index] - before[key][index] for index in range(len(before[key])))
            else:
                # Views of two layouts may index a table at other slews and loads, so such tables are
                # compared at their largest and smallest values
                move = max(after[key]) - max(before[key])
                fall = min(after[key]) - min(before[key])
                table = f"{key[3]} (tables of {len(before[key])} and {len(after[key])} values, extremes compared)"
            change = move if abs(move) >= abs(fall) else fall
            group = (re.sub(r"\[\d+\]$", "", key[0]), key[1], key[2])
            if group not in worst or abs(change) > abs(worst[group][0]):
                worst[group] = (change, key[0], table)
        if not worst:
            faults.append(f"{after_path}: no arc of a pin {' '.join(args.pins)} is in both views")
            continue
        capacitance = max((abs(after_cap.get(pin, 0.0) - before_cap.get(pin, 0.0)), pin)
                          for pin in set(before_cap) | set(after_cap) if any(fnmatch.fnmatch(pin, pattern) for pattern in args.pins))
        lines.append("")
        lines.append(f"{after_path} against {before_path}")
        lines.append(f"{'bus':12} {'related':8} {'type':22} {'change':>8}  pin and table")
        for (bus, related, kind), (change, pin, table) in sorted(worst.items(), key=lambda item: tuple(part or "" for part in item[0])):
            lines.append(f"{bus:12} {related or '-':8} {kind or '-':22} {change:8.2f}  {pin} {table}")
        largest = max(worst.values(), key=lambda entry: abs(entry[0]))
        lines.append(f"largest change {largest[0]:.2f} on {largest[1]} {largest[2]}; "
                     f"largest pin capacitance change {capacitance[0]:.4f} on {capacitance[1]}")
    for fault in faults:
        lines.append(f"FAIL: {fault}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
