#!/usr/bin/env python3
"""Spare cell check of a render engine layout."""
import argparse
import collections
import glob
import json
import math
import os
import re
import sys
import time
import tomllib

from check_floorplan import MAX_SLVT_SHARE, PHYSICAL_ONLY, Report
from spare_plan import SITE_HEIGHT, core_of, grid_points, pin_bands, read_lef

MAX_PITCH = 30.0
NEAR_DISTANCE = 20.0
MAX_DISTANCE = 30.0
MODULE_CELL = re.compile(r"^(spare_(?:g\d{2}_\d{2}|d\d{2}))_(\w+)$")
CLOCK_NET = re.compile(r"^(clk|hclk|clknet_\S*)$")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_BUFFER = re.compile(r"^clkbuf_")
TOLERANCE = 0.001


def read_def(path):
    """Return units, rows, placed cells and the nets that touch a spare, reading the DEF line by line."""
    design = {"scale": None, "rows": [], "cells": {}, "physical": 0, "nets": {}}
    entry = ""
    section = None
    component = re.compile(r"-\s+(\S+)\s+(\S+)")
    place = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    net = None
    header = []
    in_header = False
    use = ""
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    design["scale"] = int(line.split()[3])
                elif line.startswith("ROW "):
                    words = line.split()
                    design["rows"].append({"x": int(words[3]), "y": int(words[4]), "orient": words[5],
                                           "count": int(words[7]), "step": int(words[11])})
                elif line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("NETS "):
                    section = "nets"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue

            # Components, one entry up to its semicolon
            if section == "components":
                entry += line
                if ";" not in line:
                    continue
                match = component.search(entry)
                found = place.search(entry)
                entry = ""
                if not match:
                    continue
                name, master = match.groups()
                if PHYSICAL_ONLY.match(master):
                    design["physical"] += 1
                    continue
                status, x, y, orient = (found.group(1), int(found.group(2)), int(found.group(3)),
                                        found.group(4)) if found else ("UNPLACED", 0, 0, "N")
                design["cells"][name.replace("\\", "")] = (master, status, x, y, orient)
                continue

            # Nets: the connections come before the first property, and the routing is skipped
            text = line.strip()
            if text.startswith("- "):
                words = text.split(None, 2)
                net = words[1].replace("\\", "")
                text = words[2] if len(words) > 2 else ""
                header = []
                in_header = True
                use = ""
            if in_header:
                plus = text.find("+")
                header.append(text if plus < 0 else text[:plus])
                if plus >= 0:
                    in_header = False
                    text = text[plus:]
            if not in_header and not use and "+ USE" in text:
                use = text.split("+ USE", 1)[1].split()[0]
            if text.endswith(";") and net is not None:
                joined = " ".join(header)
                if "spare_" in net or "spare_" in joined:
                    pins = [(inst.replace("\\", ""), pin) for inst, pin in connection.findall(joined)]
                    design["nets"][net] = {"pins": pins, "use": use}
                net = None
                in_header = False
    return design


def pin_edges(paths):
    """Return the edge (west or east) that each macro's signal pins lie on as its LEF draws it."""
    edges = {}
    for path in paths:
        master = None
        pin = None
        block = False
        signal = True
        width = 0.0
        pin_x = []
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    master, block, pin_x = words[1], False, []
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    block = words[1] == "BLOCK"
                elif words[0] == "SIZE" and pin is None:
                    width = float(words[1])
                elif words[0] == "PIN":
                    pin, signal = words[1], True
                elif pin and words[0] == "USE":
                    signal = words[1] == "SIGNAL"
                elif pin and signal and words[0] == "RECT":
                    pin_x += [float(words[1]), float(words[3])]
                elif pin and words[:2] == ["END", pin]:
                    pin = None
                elif words[:2] == ["END", master]:
                    if block and pin_x:
                        if max(pin_x) <= width / 2:
                            edges[master] = "west"
                        elif min(pin_x) >= width / 2:
                            edges[master] = "east"
                        else:
                            edges[master] = None
                    master = None
    return edges


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def module_of(name):
    match = MODULE_CELL.match(name)
    return match.group(1) if match else None


def is_tie(name):
    return name.endswith(("_tielo", "_tiehi"))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def read_chains(path):
    """Return the flop names of a chain listing and the faults of its parse."""
    names = []
    faults = []
    expected = 0
    chains = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "chain" and "length" in words:
                chains += 1
                expected += int(words[words.index("length") + 1])
            elif line[:1].isspace() and len(words) == 1:
                names.append(words[0])
            else:
                faults.append(f"{path} line {number} is neither a chain header nor a flop: {line.strip()[:60]}")
    if not chains:
        faults.append(f"{path} lists no chain")
    if len(names) != expected:
        faults.append(f"{path} lists {len(names)} flops where its chains add up to {expected}")
    return names, chains, faults


def default_lefs():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    return sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*L_1x_*.lef"))) + \
        [os.path.join(platform, "fakeram7_256x32.lef"), os.path.join(platform, "fakeram_256x128.lef")]


def group_modules(spares, tie_low, tie_high):
    """Sort the spares into modules by name, and check that each name gives its cell's type."""
    modules = collections.defaultdict(dict)
    faults = []
    for name, (master, status, box) in sorted(spares.items()):
        match = MODULE_CELL.match(name)
        if not match:
            faults.append(f"{name} ({master}) belongs to no module by its name")
            continue
        module, suffix = match.groups()
        kind = master.split("_")[0].lower()
        if is_tie(name):
            wanted = tie_low if suffix == "tielo" else tie_high
            if master != wanted:
                faults.append(f"{name} is a {master}, not a {wanted}")
        elif master in (tie_low, tie_high) or not re.fullmatch(rf"{re.escape(kind)}_\d+", suffix):
            faults.append(f"{name} is a {master}, whose type {kind} its name does not give")
        modules[module][name] = (master, status, box)
    return modules, faults


def check_count(report, modules, faults, points, expected, grid, dense):
    totals = collections.Counter()
    for module in sorted(modules):
        held = collections.Counter(master for master, _, _ in modules[module].values())
        totals += held
        if module not in points:
            faults.append(f"{module} holds {sum(held.values())} cells but is neither a grid point nor in the dense group")
        for master, count in sorted((expected - held).items()):
            faults.append(f"{module} lacks {count} {master}")
        for master, count in sorted((held - expected).items()):
            faults.append(f"{module} holds {count} {master} beyond its content")
    for module in sorted(set(points) - set(modules)):
        faults.append(f"{module} at ({points[module][0]:.1f}, {points[module][1]:.1f}) has no cells")
    report.check("spare count", faults,
                 f"{sum(totals.values())} cells in {plural(len(modules), 'module')} for {plural(grid, 'grid point')} "
                 f"and {plural(dense, 'dense point')}, {sum(expected.values())} cells a module")
    for master, count in sorted(totals.items()):
        print(f"     {master:24s} {count:5d}")


def macro_bands(macros, edges, keepout):
    """Return each macro's box and the band in front of its pins, with the faults of macros that have no pin edge."""
    bands = []
    faults = []
    for name, master, x0, y0, x1, y1, orient in macros:
        bands.append((name, "", (x0, y0, x1, y1)))
        edge = edges.get(master)
        if edge is None or orient not in ("N", "FS", "FN", "S"):
            faults.append(f"{name} ({master}, {orient}) has no pin edge that the check can place")
            continue
        if orient in ("FN", "S"):
            edge = "east" if edge == "west" else "west"
        band = (x0 - keepout, y0, x0, y1) if edge == "west" else (x1, y0, x1 + keepout, y1)
        bands.append((name, f"pin band ({edge})", band))
    return bands, faults


def check_places(report, modules, spares, points, lattice, centres, bands, faults, level, placement, scale, step):
    pitch = level["pitch_um"]
    spread = placement["spread_um"]
    if pitch > MAX_PITCH:
        faults.append(f"the grid pitch of {pitch} um is over {MAX_PITCH} um")
    farthest_cell = 0.0
    farthest_point = 0.0
    for module, members in sorted(modules.items()):
        if module not in points:
            continue
        px, py = points[module]

        # Hold grid modules to their lattice points
        if module in lattice:
            lx, ly = lattice[module]
            offset = max(abs(px - lx), abs(py - ly))
            farthest_point = max(farthest_point, offset)
            if offset > pitch / 2 + TOLERANCE:
                faults.append(f"{module}'s point ({px:.2f}, {py:.2f}) is {offset:.2f} um from its lattice point")
            cx, cy = centres[module][0] / scale, centres[module][1] / scale
            if max(abs(cx - lx), abs(cy - ly)) > pitch / 2 + TOLERANCE:
                faults.append(f"{module} centres at ({cx:.2f}, {cy:.2f}), more than half a pitch from its lattice "
                              f"point ({lx:.2f}, {ly:.2f})")

        # Hold every cell to its module's point
        # A cell starts within the spread of the point, give or take a site, so its far edge may
        # reach one cell width further.
        outside = []
        for name, (master, status, box) in sorted(members.items()):
            left = box[0] / scale
            middle = (box[1] + box[3]) / 2 / scale
            excess = max(px - spread - step - left, left - px - spread, abs(middle - py) - spread)
            farthest_cell = max(farthest_cell, excess + spread)
            if excess > TOLERANCE:
                outside.append(f"{name} at ({left:.3f}, {box[1] / scale:.3f})")
        if outside:
            faults.append(f"{len(outside)} cells of {module} lie beyond {spread} um of its point ({px:.2f}, {py:.2f}): "
                          f"{', '.join(outside[:3])}")

    for name, (master, status, box) in sorted(spares.items()):
        if status != "FIXED":
            faults.append(f"{name} is {status}, not FIXED")
        for macro, what, keep in bands:
            if overlaps(box, keep):
                faults.append(f"{name} at ({box[0] / scale:.3f}, {box[1] / scale:.3f}) lies in {macro} {what}".rstrip())
    macros = len({macro for macro, _, _ in bands})
    report.check("spare places", faults,
                 f"cells up to {farthest_cell:.2f} um from their points (spread {spread} um), grid points up to "
                 f"{farthest_point:.2f} um from the lattice (half pitch {pitch / 2} um), {len(spares)} spares against "
                 f"{plural(macros, 'macro')} and pin bands of {placement['pin_keepout_um']} um")


def check_ties(report, modules, nets, net_of, lef, tie_low, tie_high, used=()):
    faults = []
    tied = 0
    inputs = 0
    tie_nets = 0
    for module, members in sorted(modules.items()):
        for kind, tie_name, tie_master in (("low", "tielo", tie_low), ("high", "tiehi", tie_high)):
            net = f"{module}_{kind}"
            tie = f"{module}_{tie_name}"
            entry = nets.get(net)
            if entry is None:
                faults.append(f"{module} has no net {net}")
                continue
            tie_nets += 1
            if not any((tie, pin) in entry["pins"] for pin in lef[tie_master][3]):
                faults.append(f"{net} is not driven by {tie}")
            strangers = [f"{inst} {pin}" for inst, pin in entry["pins"] if module_of(inst) != module]
            if strangers:
                faults.append(f"{net} holds {plural(len(strangers), 'pin')} of other cells, such as {strangers[0]}")
        for name, (master, status, box) in sorted(members.items()):
            if is_tie(name) or name in used:
                continue
            for pin in lef[master][2]:
                inputs += 1
                on = net_of.get((name, pin), [])
                if not on:
                    faults.append(f"{name} {pin} is left open")
                elif on not in ([f"{module}_low"], [f"{module}_high"]):
                    faults.append(f"{name} {pin} is on {' '.join(on)}, not on its own module's tie nets")
                else:
                    tied += 1
    report.check("tied inputs", faults, f"{tied} of {inputs} inputs on their own module's tie nets, "
                 f"{plural(tie_nets, 'tie net')}")


def check_outputs(report, spares, nets, net_of, cells, lef, chains_path, used=()):
    faults = []
    outputs = 0
    for name, (master, status, box) in sorted(spares.items()):
        if is_tie(name) or name in used:
            continue
        for pin in lef[master][3]:
            outputs += 1
            for net in net_of.get((name, pin), []):
                faults.append(f"{name} {pin} drives {net}")

    # Keep spare pins off clock nets, found by use, name or driver
    for net, entry in sorted(nets.items()):
        clocked = []
        for inst, pin in entry["pins"]:
            if inst == "PIN":
                if CLOCK_NET.match(pin):
                    clocked.append(f"port {pin}")
                continue
            master = cells[inst][0] if inst in cells else ""
            if master and pin in lef[master][3] and (CLOCK_BUFFER.match(inst) or CLOCK_GATE.match(master)):
                clocked.append(f"{inst} {pin}")
        if entry["use"] == "CLOCK" or CLOCK_NET.match(net) or clocked:
            faults.append(f"spare pins are on the clock net {net}" + (f", driven by {clocked[0]}" if clocked else ""))

    chained, chains, chain_faults = read_chains(chains_path)
    faults += chain_faults
    listed = [name for name in chained if name.startswith("spare_") or name in spares]
    if listed:
        faults.append(f"the chain listing names {plural(len(listed), 'spare')}, such as {listed[0]}")
    report.check("open outputs", faults, f"{plural(outputs, 'logic output')} and {plural(len(nets), 'net')} "
                 f"with spare pins, {len(chained)} flops in {plural(chains, 'chain')}")


def read_plan(path, level, spares):
    """Return the spares that an ECO plan uses, the net that it gives each of their pins, and its faults."""
    try:
        with open(path) as handle:
            plan = json.load(handle)
        gates = [(gate["name"], gate["master"], gate["spare"].replace("\\", "")) for gate in plan["gates"]]
        connections = [(entry["cell"].replace("\\", ""), entry["pin"], (entry["to"] or "").replace("\\", ""))
                       for entry in plan["connections"]]
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        return None, None, [f"{path} can't be read as a plan: {error!r}"]
    faults = []
    if plan.get("level") != level:
        faults.append(f"{path} is the plan of {plan.get('level')}, not of {level}")
    used = {}
    for gate, master, spare in gates:
        if spare not in spares:
            faults.append(f"gate {gate} takes {spare}, which is not a spare of the layout")
        elif is_tie(spare) or spares[spare][0] != master:
            faults.append(f"gate {gate} takes {spare}, a {spares[spare][0]}, as a {master}")
        elif spare in used:
            faults.append(f"{spare} is taken by two gates")
        else:
            used[spare] = master
    planned = {}
    for cell, pin, net in connections:
        if cell in used:
            if (cell, pin) in planned and planned[(cell, pin)] != net:
                faults.append(f"the plan puts {cell} {pin} on both {planned[(cell, pin)]} and {net}")
            planned[(cell, pin)] = net
    return used, planned, faults


def check_used(report, modules, used, planned, net_of, lef, faults):
    pins = 0
    kept = 0
    wired = []
    for module, members in sorted(modules.items()):
        for name, (master, status, box) in sorted(members.items()):
            if is_tie(name):
                continue
            ties = ([f"{module}_low"], [f"{module}_high"])

            # Hold each used spare's pins to the plan
            if name in used:
                for pin in sorted(pin for cell, pin in planned if cell == name):
                    if pin not in lef[master][2] + lef[master][3]:
                        faults.append(f"the plan connects {name} {pin}, which a {master} lacks")
                for pin in lef[master][2] + lef[master][3]:
                    pins += 1
                    on = net_of.get((name, pin), [])
                    if (name, pin) in planned:
                        wanted = planned[(name, pin)]
                        good = on == ([wanted] if wanted else [])
                        where = wanted or "no net"
                    elif pin in lef[master][2]:
                        good = on in ties
                        where = "its own module's tie nets"
                    else:
                        good = not on
                        where = "no net"
                    if good:
                        kept += 1
                    else:
                        faults.append(f"{name} {pin} is on {' '.join(on) or 'no net'}, where the plan puts it on {where}")
                continue

            # Find spares wired outside the plan
            loose = [f"{pin} on {' '.join(net_of.get((name, pin), [])) or 'no net'}" for pin in lef[master][2]
                     if net_of.get((name, pin), []) not in ties]
            loose += [f"{pin} drives {' '.join(net_of[(name, pin)])}" for pin in lef[master][3]
                      if net_of.get((name, pin))]
            if loose:
                wired.append(name)
                faults.append(f"{name} is wired but not in the plan: {', '.join(loose)}")
    by_module = collections.Counter(module_of(name) for name in used)
    report.check("used spares", faults, f"{plural(len(used), 'spare')} of the plan in "
                 f"{plural(len(by_module), 'module')}, {kept} of {plural(pins, 'pin')} as planned, "
                 f"{plural(len(wired), 'other spare')} wired")
    for master, count in sorted(collections.Counter(used.values()).items()):
        print(f"     {master:24s} {count:5d}")
    for module, count in sorted(by_module.items()):
        masters = collections.Counter(used[name] for name in used if module_of(name) == module)
        print(f"     {module:24s} {count:5d}  " + ", ".join(f"{master.split('_')[0]} {number}"
                                                        for master, number in sorted(masters.items())))


def check_vt(report, cells, spares, lef, scale, height):
    placed = [master for master, status, x, y, orient in cells.values()
              if status != "UNPLACED" and lef[master][1] * scale <= height]
    slvt = sum(1 for master in placed if master.endswith("_ASAP7_75t_SL"))
    spare_slvt = sum(1 for master, _, _ in spares.values() if master.endswith("_ASAP7_75t_SL"))
    share = slvt / len(placed) if placed else 1.0
    faults = [f"SLVT is {share:.1%} of {len(placed)} cells, over {MAX_SLVT_SHARE:.0%}"] if share > MAX_SLVT_SHARE else []
    report.check("SLVT share", faults, f"{slvt} of {len(placed)} cells, {share:.1%} with {len(spares)} spares "
                 f"({spare_slvt} SLVT), at most {MAX_SLVT_SHARE:.0%}")


def check_coverage(report, logic, centres, scale):
    faults = []
    farthest = (0.0, None, None)
    within = 0
    if not centres or not logic:
        faults.append("no modules or no logic cells to measure")
    for box in logic if centres else []:
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        distance, module = min((math.hypot(x - cx, y - cy), module) for module, (cx, cy) in centres.items())
        distance /= scale
        within += distance <= NEAR_DISTANCE
        if distance > farthest[0]:
            farthest = (distance, module, (x / scale, y / scale))
    if farthest[0] > MAX_DISTANCE:
        faults.append(f"the logic cell at ({farthest[2][0]:.1f}, {farthest[2][1]:.1f}) is {farthest[0]:.1f} um "
                      f"from the nearest module, {farthest[1]}")
    share = within / len(logic) if logic else 0.0
    report.check("coverage", faults, f"farthest logic cell {farthest[0]:.1f} um from a module (at most {MAX_DISTANCE:.0f}), "
                 f"{share:.1%} of {len(logic)} within {NEAR_DISTANCE:.0f} um")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="spare ECO DEF")
    parser.add_argument("--lef", nargs="+", help="cell and macro LEFs, by default the kit's")
    parser.add_argument("--settings", default="flow/spares.toml", help="spare settings (TOML)")
    parser.add_argument("--level", required=True, help="section of the settings, such as render_engine")
    parser.add_argument("--chains", required=True, help="scan chain listing of the released layout")
    parser.add_argument("--plan", help="metal-only ECO plan (JSON) whose spares are used")
    args = parser.parse_args()
    lefs = args.lef or default_lefs()
    for path in [args.def_path, args.settings, args.chains] + lefs + ([args.plan] if args.plan else []):
        if not os.path.isfile(path):
            print(f"FAIL: {path} is missing")
            return 1
    with open(args.settings, "rb") as handle:
        settings = tomllib.load(handle)
    if args.level not in settings or args.level in ("module", "placement"):
        print(f"FAIL: {args.settings} has no section for level {args.level}")
        return 1
    level = settings[args.level]
    placement = settings["placement"]
    tie_low = settings["module"]["tie_low"]
    tie_high = settings["module"]["tie_high"]
    expected = collections.Counter({tie_low: 1, tie_high: 1})
    for master, count in settings["module"]["cells"]:
        expected[master] += count
    lef = read_lef(lefs)
    edges = pin_edges(lefs)
    for master in expected:
        if master not in lef:
            print(f"FAIL: {master} is in no LEF given")
            return 1

    # Read the layout
    started = time.time()
    print(f"reading {args.def_path}")
    design = read_def(args.def_path)
    scale = design["scale"]
    if scale is None or not design["rows"] or not design["cells"]:
        print(f"FAIL: {args.def_path} has no units, rows or placed cells")
        return 1
    cells = design["cells"]
    unknown = sorted({master for master, *_ in cells.values() if master not in lef})
    if unknown:
        print(f"FAIL: masters in no LEF given: {' '.join(unknown[:5])}")
        return 1

    # Sort the cells into macros, spares and logic
    height = round(SITE_HEIGHT * scale)
    macros = []
    spares = {}
    logic = []
    for name, (master, status, x, y, orient) in cells.items():
        width, tall = round(lef[master][0] * scale), round(lef[master][1] * scale)
        if orient in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        box = (x, y, x + width, y + tall)
        if tall > height:
            macros.append((name, master, *box, orient))
        elif name.startswith("spare_"):
            spares[name] = (master, status, box)
        elif status != "UNPLACED":
            logic.append(box)
    net_of = {}
    for net, entry in design["nets"].items():
        for pin in entry["pins"]:
            net_of.setdefault(pin, []).append(net)
    print(f"read {len(cells) + design['physical']} components ({len(logic)} placed logic cells, {len(spares)} spares, "
          f"{plural(len(macros), 'macro')}) and {plural(len(design['nets']), 'net')} with spare pins "
          f"in {time.time() - started:.1f} s")

    # Recompute the grid from the rows, macros and settings
    core = core_of(design["rows"], height)
    grid = grid_points(core, level, pin_bands(macros, round(placement["pin_keepout_um"] * scale)), scale)
    points = {module: (x, y) for module, x, y, _, _ in grid}
    lattice = {module: (x, y) for module, _, _, x, y in grid}
    for index, (x, y) in enumerate(level["dense"]):
        points[f"spare_d{index:02d}"] = (x, y)
    print(f"grid of {args.level}: pitch {level['pitch_um']} um, {len(grid)} points and {len(level['dense'])} "
          f"beside the register interface")

    # Run the checks
    report = Report()
    modules, faults = group_modules(spares, tie_low, tie_high)
    centres = {module: (sum(box[0] + box[2] for _, _, box in members.values()) / 2 / len(members),
                        sum(box[1] + box[3] for _, _, box in members.values()) / 2 / len(members))
               for module, members in modules.items()}
    check_count(report, modules, faults, points, expected, len(grid), len(level["dense"]))
    bands, faults = macro_bands(macros, edges, round(placement["pin_keepout_um"] * scale))
    check_places(report, modules, spares, points, lattice, centres, bands, faults, level, placement, scale,
                 design["rows"][0]["step"] / scale)
    used = {}
    if args.plan:
        used, planned, faults = read_plan(args.plan, args.level, spares)
        if used is None:
            print(f"FAIL: {faults[0]}")
            return 1
        print(f"plan {args.plan}: {plural(len(used), 'spare')} used, with {plural(len(planned), 'pin')} connected")
    check_ties(report, modules, design["nets"], net_of, lef, tie_low, tie_high, used)
    check_outputs(report, spares, design["nets"], net_of, cells, lef, args.chains, used)
    if args.plan:
        check_used(report, modules, used, planned, net_of, lef, faults)
    check_vt(report, cells, spares, lef, scale, height)
    check_coverage(report, logic, centres, scale)
    print(f"{report.passed} passed, {report.failed} failed in {time.time() - started:.0f} s")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
