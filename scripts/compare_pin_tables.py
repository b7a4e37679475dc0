#!/usr/bin/env python3
"""Compare two pin tables written by pin_table.py, row by row, ignoring the record that each names."""
import argparse
import re
import sys


def rows(path):
    """Return the die line and {pin: columns} of a pin table."""
    die = None
    table = {}
    for line in open(path):
        if line.startswith("Die "):
            die = re.sub(r"\s*\(record [^)]*\)", "", line.strip())
            continue
        fields = line.split()
        if len(fields) == 8 and fields[1] in ("input", "output", "inout"):
            table[fields[0]] = fields[1:]
    if die is None or not table:
        sys.exit(f"pin tables: FAIL {path} holds no die line or no pin rows")
    return die, table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("released")
    parser.add_argument("new")
    args = parser.parse_args()
    die_released, released = rows(args.released)
    die_new, new = rows(args.new)
    print(f"comparing {len(new)} pins of {args.new} with {len(released)} of {args.released}")
    differences = []
    if die_released != die_new:
        differences.append(f"die: {die_released} against {die_new}")
    for pin in sorted(set(released) | set(new)):
        if released.get(pin) != new.get(pin):
            differences.append(f"{pin}: {released.get(pin)} against {new.get(pin)}")
    for line in differences:
        print("  " + line)
    if differences:
        print(f"pin tables: FAIL {len(differences)} differences")
        sys.exit(1)
    print("pin tables: PASS 0 differences")


if __name__ == "__main__":
    main()
