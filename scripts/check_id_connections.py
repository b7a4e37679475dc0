#!/usr/bin/env python3
"""Connection check of a metal-only ECO against its plan."""
import argparse
import json
import os
import re
import sys
import time

from check_floorplan import Report

PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
WIRING = re.compile(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b")
PATCH = re.compile(r"RECT\s*\([^)]*\)")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def plain(name):
    return name.replace("\\", "") if name else name


def read_layout(path):
    """Return the scale, every component and every net's pins and wiring of a DEF."""
    layout = {"scale": None, "components": {}, "nets": {}}
    section = None
    entry = []
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    layout["scale"] = int(line.split()[3])
                elif line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("NETS "):
                    section = "nets"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue

            # Collect one entry up to its semicolon
            entry.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(entry)
            entry = []
            if not text.startswith("- "):
                continue
            words = text.split(None, 3)
            name = plain(words[1])

            # Keep each component's master, status, place and orientation
            if section == "components":
                found = PLACEMENT.search(text)
                if found:
                    status, x, y, orient = found.group(1), int(found.group(2)), int(found.group(3)), found.group(4)
                else:
                    status, x, y, orient = ("UNPLACED", None, None, None)
                layout["components"][name] = (words[2], status, x, y, orient)
                continue

            # Keep each net's pins, which come before its first property, and its wiring
            rest = text.split(None, 2)[2] if len(words) > 2 else ""
            head, _, _ = rest.partition("+")
            wire = WIRING.search(rest)
            pins = sorted((plain(cell), pin) for cell, pin in CONNECTION.findall(head))
            layout["nets"][name] = {"pins": pins, "wiring": rest[wire.start():].rstrip(" ;") if wire else ""}
    return layout


def wire_length(wiring):
    """Return the summed length of a net's routed segments in database units, leaving out vias and patches."""
    total = 0
    for path in re.split(r"\bNEW\b|\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b", PATCH.sub("", wiring)):
        for piece in path.split("VIRTUAL"):
            last = None
            for x, y in POINT.findall(piece):
                if last is None:
                    last = (int(x), int(y))
                    continue
                point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                total += abs(point[0] - last[0]) + abs(point[1] - last[1])
                last = point
    return total


def read_plan(path):
    """Return the planned pin changes, changed nets and new nets of an ECO plan."""
    with open(path) as handle:
        plan = json.load(handle)
    changes = {}
    for entry in plan["changes"]:
        key = (plain(entry["cell"]), entry["pin"])
        if key in changes:
            raise ValueError(f"it changes {key[0]} {key[1]} twice")
        changes[key] = (plain(entry["from"]), plain(entry["to"]))
    return plan, changes, {plain(net) for net in plan["changed_nets"]}, {plain(net) for net in plan["new_nets"]}


def pin_nets(nets, label, faults):
    """Return the net of every connected pin, with a fault for a pin on two nets."""
    net_of = {}
    for name, entry in nets.items():
        for pin in entry["pins"]:
            if pin in net_of and net_of[pin] != name:
                faults.append(f"{pin[0]} {pin[1]} is on both {net_of[pin]} and {name} {label} the ECO")
            net_of[pin] = name
    return net_of


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="DEF that the plan was made on")
    parser.add_argument("--after", required=True, help="DEF after the ECO")
    parser.add_argument("--plan", required=True, help="ECO plan (JSON)")
    parser.add_argument("--rerouted", required=True, help="list of the nets rerouted without a pin change")
    args = parser.parse_args()
    for path in (args.before, args.after, args.plan):
        if not os.path.isfile(path):
            print(f"FAIL: {path} is missing")
            return 1
    started = time.time()
    try:
        plan, planned, planned_nets, new_nets = read_plan(args.plan)
    except (ValueError, KeyError, TypeError, AttributeError) as error:
        print(f"FAIL: {args.plan} can't be read as a plan: {error!r}")
        return 1
    print(f"plan of {plan.get('level')}: {len(planned)} pin changes on {len(planned_nets)} nets, {len(new_nets)} new")

    # Read both layouts
    layouts = {}
    for side, path in (("before", args.before), ("after", args.after)):
        print(f"reading {path}")
        layouts[side] = read_layout(path)
        layout = layouts[side]
        if layout["scale"] is None or not layout["components"] or not layout["nets"]:
            print(f"FAIL: {path} has no units, components or nets")
            return 1
        print(f"read {len(layout['components'])} components and {len(layout['nets'])} nets "
              f"in {time.time() - started:.1f} s")
    before, after = layouts["before"], layouts["after"]
    if before["scale"] != after["scale"]:
        print(f"FAIL: the layouts have {before['scale']} and {after['scale']} units a micron")
        return 1
    scale = before["scale"]
    report = Report()

    # Compare every pin's net, ports included
    faults = []
    net_before = pin_nets(before["nets"], "before", faults)
    net_after = pin_nets(after["nets"], "after", faults)
    changed = {}
    for pin in sorted(set(net_before) | set(net_after)):
        if net_before.get(pin) != net_after.get(pin):
            changed[pin] = (net_before.get(pin), net_after.get(pin))
    print(f"changed pins: {len(changed)}")
    unplanned = 0
    for pin, (old, new) in changed.items():
        wanted = planned.get(pin)
        if wanted == (old, new):
            mark = "planned"
        elif wanted:
            mark = "AGAINST PLAN"
            faults.append(f"{pin[0]} {pin[1]} moved from {old or 'no net'} to {new or 'no net'}, where the plan "
                          f"moves it from {wanted[0] or 'no net'} to {wanted[1]}")
        else:
            mark = "UNPLANNED"
            faults.append(f"{pin[0]} {pin[1]} moved from {old or 'no net'} to {new or 'no net'}, which the plan "
                          f"does not name")
        unplanned += mark != "planned"
        print(f"  {mark:12s} {pin[0]} {pin[1]}: {old or '-'} -> {new or '-'}")
    report.check("pin changes", faults, f"{len(changed)} pins changed, {len(changed) - unplanned} as planned")

    # Find planned changes that were not made
    faults = []
    for pin, (old, new) in sorted(planned.items()):
        if pin not in changed:
            faults.append(f"{pin[0]} {pin[1]} is on {net_after.get(pin) or 'no net'}, where the plan moves it "
                          f"from {old or 'no net'} to {new}")
    report.check("planned changes", faults, f"{len(planned) - len(faults)} of {len(planned)} made")

    # Sort the nets into changed, new, removed and rerouted only
    faults = []
    names_before, names_after = set(before["nets"]), set(after["nets"])
    touched = {net for pair in changed.values() for net in pair if net}
    print(f"changed nets: {len(touched)}")
    for name in sorted(touched):
        old = before["nets"].get(name)
        new = after["nets"].get(name)
        if name in new_nets:
            mark = "planned new" if old is None else "NOT NEW"
        elif name in planned_nets:
            mark = "planned"
        else:
            mark = "UNPLANNED"
        print(f"  {mark:12s} {name}: {len(old['pins']) if old else 0} -> {len(new['pins']) if new else 0} pins, "
              f"wire {wire_length(old['wiring']) / scale if old else 0:.3f} -> "
              f"{wire_length(new['wiring']) / scale if new else 0:.3f} um")
        if mark == "UNPLANNED":
            faults.append(f"{name} changed its pins, and the plan changes no pin of it")
        elif mark == "NOT NEW":
            faults.append(f"{name} is a new net of the plan, but the layout had it before")
    for name in sorted(planned_nets - touched):
        faults.append(f"{name} is a changed net of the plan, and none of its pins changed")
    for name in sorted(names_before - names_after):
        faults.append(f"net {name} is removed")
    for name in sorted(names_after - names_before - new_nets):
        faults.append(f"net {name} is added, and the plan adds no such net")
    for name in sorted(new_nets - names_after):
        faults.append(f"new net {name} of the plan is missing")
    rerouted = sorted(name for name in names_before & names_after - touched
                      if before["nets"][name]["wiring"] != after["nets"][name]["wiring"])
    report.check("nets", faults, f"{len(touched)} changed, {len(new_nets & names_after)} of {len(new_nets)} new nets "
                 f"made, {len(names_before - names_after)} removed")

    # List the nets rerouted without a pin change, for their timing
    print(f"rerouted only: {len(rerouted)}")
    length_before = {name: wire_length(before["nets"][name]["wiring"]) for name in rerouted}
    length_after = {name: wire_length(after["nets"][name]["wiring"]) for name in rerouted}
    for name in rerouted:
        print(f"  {'rerouted':12s} {name}: wire {length_before[name] / scale:.3f} -> {length_after[name] / scale:.3f} um")
    with open(args.rerouted, "w") as handle:
        handle.writelines(f"rerouted {name}\n" for name in rerouted)

    # Sum the wire of the changed nets
    wire_before = sum(wire_length(before["nets"][name]["wiring"]) for name in touched if name in before["nets"])
    wire_after = sum(wire_length(after["nets"][name]["wiring"]) for name in touched if name in after["nets"])
    wire_new = sum(wire_length(after["nets"][name]["wiring"]) for name in touched & new_nets if name in after["nets"])
    print(f"wire of the changed nets: {wire_before / scale:.3f} um before, {wire_after / scale:.3f} um after, "
          f"added {(wire_after - wire_before) / scale:.3f} um, of which the new nets {wire_new / scale:.3f} um")
    print(f"wire of the rerouted nets: {sum(length_before.values()) / scale:.3f} um before, "
          f"{sum(length_after.values()) / scale:.3f} um after")
    print(f"{len(changed)} pins and {len(touched)} nets changed, {len(rerouted)} rerouted only, "
          f"wire added {(wire_after - wire_before) / scale:.3f} um, listed in {args.rerouted}")
    print(f"{report.passed} passed, {report.failed} failed in {time.time() - started:.0f} s")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
