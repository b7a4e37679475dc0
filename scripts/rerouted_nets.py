#!/usr/bin/env python3
"""Nets whose wiring differs between a released DEF and an ECO's DEF."""
import argparse
import re
import sys


def read_nets(path):
    """Return {net: text of its entry} from the NETS section of a DEF."""
    nets = {}
    inside = False
    name = None
    lines = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                name = match.group(1).replace("\\", "")
                lines = []
            lines.append(line.strip())
            if line.rstrip().endswith(";") and name is not None:
                nets[name] = " ".join(lines)
                name = None
    if not nets:
        sys.exit(f"{path}: no NETS section")
    return nets


def wiring(text):
    """Return the routing part of a net's entry, without its connections."""
    start = text.find("+ ROUTED")
    return text[start:] if start >= 0 else ""


def write_timing(folder, rerouted):
    """Return a table of each rerouted net's worst setup slack at SS and hold slack at FF, in ps."""
    slack = {}
    for side in ("before", "after"):
        for corner, kind in (("slow", "setup"), ("fast", "hold")):
            path = f"{folder}/rerouted_{side}_{corner}.txt"
            with open(path) as handle:
                for line in handle:
                    words = line.split()
                    if len(words) != 6:
                        sys.exit(f"{path}: unparsed line {line.strip()}")
                    if words[2] == "late":
                        value = words[3] if kind == "setup" else words[5]
                        slack[(words[0], "clock")] = True
                    else:
                        value = words[words.index(kind) + 1]
                    slack[(words[0], side, kind)] = value
    lines = ["net setup_SS_before setup_SS_after hold_FF_before hold_FF_after (ps); for a clock net the latest",
             "arrival at its loads at SS and the earliest at FF"]
    for name in rerouted:
        figures = []
        for kind in ("setup", "hold"):
            for side in ("before", "after"):
                value = slack.get((name, side, kind))
                if value is None:
                    sys.exit(f"{name}: no {kind} slack {side} the ECO")
                figures.append(value if value == "untimed" else f"{float(value):.1f}")
        label = f"{name} (clock)" if slack.get((name, "clock")) else name
        lines.append(f"{label} " + " ".join(figures))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before")
    parser.add_argument("--after")
    parser.add_argument("--list", help="rerouted nets listed by another check, one 'rerouted NAME' a line, in place of "
                                       "comparing the DEFs")
    parser.add_argument("--added", default="spare_", help="start of the names of nets that the ECO adds")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timing", help="folder with rerouted_{before,after}_{slow,fast}.txt of flow/net_timing.tcl")
    args = parser.parse_args()

    # Time the nets of a given list only
    if args.list:
        with open(args.list) as handle:
            names = [line.split()[1] for line in handle if line.startswith("rerouted ") and len(line.split()) == 2]
        text = f"{len(names)} nets rerouted without a change of their pins\n"
        if names and args.timing:
            text += write_timing(args.timing, names)
        with open(args.out, "w") as handle:
            handle.write(text)
        print(text, end="")
        return
    if not args.before or not args.after:
        sys.exit("give --before and --after, or --list")

    print(f"reading {args.before}")
    before = read_nets(args.before)
    print(f"reading {args.after}")
    after = read_nets(args.after)
    removed = sorted(set(before) - set(after))
    added = sorted(set(after) - set(before))
    foreign = [name for name in added if not name.startswith(args.added)]
    rerouted = sorted(name for name in before if name in after and wiring(before[name]) != wiring(after[name]))
    reconnected = sorted(name for name in before if name in after
                         and before[name].split("+ ROUTED")[0] != after[name].split("+ ROUTED")[0])
    with open(args.out, "w") as handle:
        handle.write(f"nets before {len(before)}, after {len(after)}, added {len(added)}, removed {len(removed)}\n")
        handle.write(f"rerouted {len(rerouted)}, reconnected {len(reconnected)}\n")
        for name in rerouted:
            handle.write(f"rerouted {name}\n")
        if args.timing:
            handle.write(write_timing(args.timing, rerouted))
        for name in reconnected:
            handle.write(f"reconnected {name}\n")
        for name in removed:
            handle.write(f"removed {name}\n")
        for name in foreign:
            handle.write(f"added, not a spare net {name}\n")
    print(open(args.out).read(), end="")
    if removed or foreign or reconnected:
        sys.exit("the ECO removed, reconnected or added nets other than its own")


if __name__ == "__main__":
    main()
