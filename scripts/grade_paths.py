#!/usr/bin/env python3
"""Group the setup endpoints that flow/grade_paths.tcl lists, for the speed grade's path table.

Each endpoint goes to the first group that it matches: ports (a path that starts or ends at a
port), complex multipliers (an end inside a complex multiplier), FFT butterflies (an end in an FFT
stage or twiddle unit), corner turns and SRAM wrappers, the accumulator, and control (the rest).
For each group the table gives the endpoints that fail (slack below 0), those below the goal, the
worst slack, and the logic depth, buffers, LVT cells and clock skew (capture less launch arrival, with the common path pessimism given back) of
the worst path, with the mean skew over the failing endpoints. Skew counts the pessimism that the
common part of the clock path gives back, as the slack does. The worst paths follow, one line each.

Writes reStructuredText to --out, and fails on any line that it can't read.
"""

import argparse
import re
import sys

GROUPS = [
    ("ports", None),
    ("complex multipliers", re.compile(r"\.(u_multiplier|u_complex_multiplier)\.")),
    ("FFT butterflies", re.compile(r"\.u_fft\.(u_stage\d|u_twiddle_[ab])\.")),
    ("corner turns and SRAM wrappers",
     re.compile(r"(u_corner_turn|u_transpose|u_tile_buffer|u_mask_spectrum|u_bank|u_ram|u_ping)")),
    ("accumulator", re.compile(r"^u_detect_accumulate\.")),
    ("control", re.compile(r"")),
]

FIELDS = ["slack", "launch", "capture", "crpr", "data", "depth", "buffers", "lvt", "start", "end",
          "start_master", "end_master", "scopes"]


def read(path):
    header = None
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("# corner"):
                header = line[2:]
                continue
            if line.startswith("#") or not line:
                continue
            parts = line.split("\t")
            if len(parts) != len(FIELDS):
                sys.exit(f"{path}:{number}: {len(parts)} fields, expected {len(FIELDS)}")
            row = dict(zip(FIELDS, parts))
            try:
                for key in ("slack", "launch", "capture", "crpr", "data"):
                    row[key] = float(row[key])
                for key in ("depth", "buffers", "lvt"):
                    row[key] = int(row[key])
            except ValueError as error:
                sys.exit(f"{path}:{number}: {error}")
            rows.append(row)
    if header is None:
        sys.exit(f"{path}: no header line")
    if not rows:
        sys.exit(f"{path}: no endpoints")
    return header, rows


def group_of(row):
    if row["start_master"] == "port" or row["end_master"] == "port":
        return "ports"
    end = row["end"].rsplit("/", 1)[0]
    for name, pattern in GROUPS[1:]:
        if pattern.search(end):
            return name
    raise AssertionError("control matches every end")


def short(pin):
    pin = re.sub(r"\$_[A-Z0-9_]+_", "", pin)
    return pin.replace("g_lane[", "lane[").replace(".u_lane.", ".")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("endpoints", help="the endpoint list of flow/grade_paths.tcl")
    parser.add_argument("--goal", type=float, default=20.0, help="setup goal in ps")
    parser.add_argument("--worst", type=int, default=20, help="worst paths to list")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    header, rows = read(args.endpoints)

    lines = [f"Endpoints of ``clk`` from {header}.", ""]
    lines += [".. list-table::", "   :header-rows: 1", "",
              "   * - Group", "     - Failing", f"     - Below +{args.goal:.0f}", "     - Worst slack (ps)",
              "     - Depth", "     - Buffers", "     - LVT cells", "     - Skew (ps)", "     - Mean skew, failing (ps)"]
    for name, _ in GROUPS:
        members = [row for row in rows if group_of(row) == name]
        if not members:
            lines += [f"   * - {name}", "     - 0", "     - 0", "     - none listed", "     -", "     -", "     -",
                      "     -", "     -"]
            continue
        worst = min(members, key=lambda row: row["slack"])
        failing = [row for row in members if row["slack"] < 0]
        below = [row for row in members if row["slack"] < args.goal]
        skew = worst["capture"] + worst["crpr"] - worst["launch"] if worst["end_master"] != "port" and worst["start_master"] != "port" \
            else None
        mean = None
        inner = [row for row in failing if row["end_master"] != "port" and row["start_master"] != "port"]
        if inner:
            mean = sum(row["capture"] + row["crpr"] - row["launch"] for row in inner) / len(inner)
        lines += [f"   * - {name}", f"     - {len(failing)}", f"     - {len(below)}", f"     - {worst['slack']:+.1f}",
                  f"     - {worst['depth']}", f"     - {worst['buffers']}", f"     - {worst['lvt']}",
                  "     - " + (f"{skew:+.1f}" if skew is not None else "port"),
                  "     - " + (f"{mean:+.1f}" if mean is not None else "")]
    total_failing = sum(1 for row in rows if row["slack"] < 0)
    total_below = sum(1 for row in rows if row["slack"] < args.goal)
    lines += ["", f"In all {total_failing} endpoints fail and {total_below} are below the goal of +{args.goal:.0f} ps.", ""]

    lines += [f"The {args.worst} worst endpoints:", "", ".. code-block:: text", ""]
    lines.append("   " + f"{'slack':>6} {'depth':>5} {'buf':>3} {'LVT':>3} {'skew':>6}  group / start -> end")
    for row in sorted(rows, key=lambda row: row["slack"])[:args.worst]:
        skew = row["capture"] + row["crpr"] - row["launch"] if row["end_master"] != "port" and row["start_master"] != "port" else 0.0
        lines.append("   " + f"{row['slack']:+6.1f} {row['depth']:5d} {row['buffers']:3d} {row['lvt']:3d} {skew:+6.1f}  "
                     f"{group_of(row)} / {short(row['start'])} -> {short(row['end'])}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
