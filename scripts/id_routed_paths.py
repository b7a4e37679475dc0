#!/usr/bin/env python3
"""ID register paths of the routed ECO layout against the goals and the paper budget."""
import argparse
import json
import re
import sys
import tomllib

ROW = re.compile(r"^(\S+)\s+(\S+)\s+(\S+)\s+(-?\d+\.\d+|none)(?:\s+(-?\d+\.\d+)\s+(\S+)\s+(\S+))?\s*$")
HEADER = re.compile(r"^level (\S+), corner (\S+), (max|min) paths, parasitics (\S+)")


def read_report(path, level, corner):
    """Return the parasitics' name and {(gate, pin): (spare, slack or None, start, end)}."""
    rows = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    match = HEADER.match(lines[0]) if lines else None
    if not match or match.group(1) != level or match.group(2) != corner:
        sys.exit(f"{path}: expected paths of {level} at the {corner} corner, got: {lines[0] if lines else 'nothing'}")
    for line in lines[2:]:
        found = ROW.match(line)
        if not found:
            sys.exit(f"{path}: unparsed line: {line}")
        gate, pin, spare, slack, _arrival, start, end = found.groups()
        rows[(gate, pin)] = (spare, None if slack == "none" else float(slack), start, end)
    if not rows:
        sys.exit(f"{path}: no path rows")
    return match.group(4), rows


def paper_bounds(path):
    """Return the paper budget's worst new setup and hold figures, or None."""
    try:
        with open(path) as handle:
            text = handle.read()
    except FileNotFoundError:
        return None
    match = re.search(r"worst new setup slack (-?\d+\.\d+) ps at SS, worst new hold slack (-?\d+\.\d+) ps", text)
    return (float(match.group(1)), float(match.group(2))) if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--plan", required=True, help="plan JSON of scripts/id_plan.py")
    parser.add_argument("--settings", required=True, help="ID register settings (TOML)")
    parser.add_argument("--slow", required=True, help="report of flow/id_routed_paths.tcl at SS")
    parser.add_argument("--fast", required=True, help="report of flow/id_routed_paths.tcl at FF")
    parser.add_argument("--paper", help="paper budget of make id-paths on the spare layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.settings, "rb") as handle:
        budget = tomllib.load(handle)["budget"]
    with open(args.plan) as handle:
        plan = json.load(handle)
    if plan["level"] != args.level:
        sys.exit(f"{args.plan} is the plan of {plan['level']}, not of {args.level}")
    blocked = set(plan["blocked"])
    slow_spef, slow = read_report(args.slow, args.level, "slow")
    fast_spef, fast = read_report(args.fast, args.level, "fast")
    if set(slow) != set(fast):
        sys.exit("the two corners' reports list different pins")
    planned = {gate["name"]: gate["spare"] for gate in plan["gates"]}
    missing = sorted(set(planned) - {gate for gate, _ in slow})
    if missing:
        sys.exit(f"the reports lack the gates {', '.join(missing)}")

    # Judge every pin of the change at both corners
    faults = []
    lines = [f"ID register paths of {args.level}, routed ECO layout, setup at SS ({slow_spef}) and hold at FF ({fast_spef}), in ps",
             f"{'gate':16} {'pin':4} {'spare':24} {'setup':>8} {'hold':>8}  start -> end at FF"]
    setup_worst = hold_worst = None
    port_setup = port_hold = None
    for (gate, pin), (spare, setup, slow_start, _end) in slow.items():
        _, hold, start, end = fast[(gate, pin)]
        if spare != planned.get(gate):
            faults.append(f"{gate}/{pin}: spare {spare} is not the plan's {planned.get(gate)}")
        name = f"{spare}/{pin}"
        if name in blocked:
            if setup is not None or hold is not None:
                faults.append(f"{name}: its revision tie should block every path, and one is timed")
            lines.append(f"{gate:16} {pin:4} {spare:24} {'tied off':>8} {'tied off':>8}")
            continue
        if setup is None or hold is None:
            faults.append(f"{name}: no timed path at {'SS' if setup is None else 'FF'}")
            lines.append(f"{gate:16} {pin:4} {spare:24} {'none' if setup is None else f'{setup:.1f}':>8} "
                         f"{'none' if hold is None else f'{hold:.1f}':>8}")
            continue
        lines.append(f"{gate:16} {pin:4} {spare:24} {setup:8.1f} {hold:8.1f}  {start} -> {end}")
        setup_worst = setup if setup_worst is None else min(setup_worst, setup)
        hold_worst = hold if hold_worst is None else min(hold_worst, hold)
        if re.match(r"^(ahb_|hresetn)", slow_start):
            port_setup = setup if port_setup is None else min(port_setup, setup)
        if re.match(r"^(ahb_|hresetn)", start):
            port_hold = hold if port_hold is None else min(port_hold, hold)
        if setup < budget["setup_goal_ps"]:
            faults.append(f"{name}: setup {setup:.1f} ps under the goal of {budget['setup_goal_ps']} ps")
        if hold < budget["hold_goal_ps"]:
            faults.append(f"{name}: hold {hold:.1f} ps under the goal of {budget['hold_goal_ps']} ps: pad it with a spare buffer")

    lines.append("")
    if setup_worst is not None:
        lines.append(f"routed: worst setup {setup_worst:.1f} ps at SS, worst hold {hold_worst:.1f} ps at FF, "
                     f"over every path through the change")
        if port_setup is not None and port_hold is not None:
            lines.append(f"routed: worst setup {port_setup:.1f} ps at SS, worst hold {port_hold:.1f} ps at FF, "
                         f"over the worst paths that start at a bus port or hresetn")
    paper = paper_bounds(args.paper) if args.paper else None
    if args.paper and paper is None:
        faults.append(f"{args.paper}: no paper figures to compare with")
    elif paper:
        lines.append(f"paper: worst new setup {paper[0]:.1f} ps at SS, least hold bound {paper[1]:.1f} ps at FF "
                     f"(new paths from the ports only)")
    for fault in faults:
        lines.append(f"FAIL: {fault}")
    if not faults:
        lines.append(f"pass: every path through the change meets setup {budget['setup_goal_ps']} ps and hold "
                     f"{budget['hold_goal_ps']} ps, and each tied-off pin carries none")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
