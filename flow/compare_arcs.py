#!/usr/bin/env python3
"""Liberty views against the routed timing at the block's ports."""
import argparse
import sys


def read_arcs(path):
    """Return {(corner, ports, clock, arc): (ps, pin)} from one measurement file."""
    arcs = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        try:
            corner, ports, clock, arc, value, pin = words
            arcs[(corner, ports, clock, arc)] = (float(value), pin)
        except ValueError:
            sys.exit(f"FAIL: {path} line {number} can't be read: {line!r}")
    if not arcs:
        sys.exit(f"FAIL: {path} holds no arcs")
    return arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", nargs="+", required=True, help="arcs measured on the routed layout")
    parser.add_argument("--liberty", nargs="+", required=True, help="arcs measured on the Liberty views")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference allowed, in ps")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Read both sides
    layout = {}
    for path in arguments.layout:
        layout.update(read_arcs(path))
    liberty = {}
    for path in arguments.liberty:
        liberty.update(read_arcs(path))
    missing = sorted(set(layout) ^ set(liberty))
    if missing:
        sys.exit(f"FAIL: measured on one side only: {' '.join('/'.join(key) for key in missing)}")

    # Tabulate the differences
    header = ("corner", "ports", "clock", "arc", "Liberty", "layout", "difference", "worst pin", "result")
    rows = []
    failed = 0
    for key in sorted(layout, key=lambda key: "SS TT FF".find(key[0])):
        (view_value, view_pin), (layout_value, layout_pin) = liberty[key], layout[key]
        difference = view_value - layout_value
        good = abs(difference) <= arguments.tolerance
        failed += not good
        pin = layout_pin if view_pin == layout_pin else f"{layout_pin} ({view_pin} in the view)"
        rows.append((*key, f"{view_value:.2f}", f"{layout_value:.2f}", f"{difference:+.2f}", pin,
                     "ok" if good else "FAIL"))
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = [f"Boundary arcs of the Liberty views against the routed layout with its SPEF, in ps, "
             f"tolerance {arguments.tolerance:g} ps",
             "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip()]
    lines += ["  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    table = "\n".join(lines) + "\n"
    print(table, end="")
    with open(arguments.out, "w") as handle:
        handle.write(table)

    if failed:
        sys.exit(f"FAIL: {failed} of {len(rows)} arcs differ by more than {arguments.tolerance:g} ps")
    print(f"all {len(rows)} arcs agree within {arguments.tolerance:g} ps")


if __name__ == "__main__":
    main()
