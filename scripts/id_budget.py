#!/usr/bin/env python3
"""ID register budget on the spare cells of a render engine level."""
import argparse
import bisect
import gzip
import math
import re
import sys
import tomllib
from collections import Counter

from id_plan import change_gates

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_liberty(paths, masters):
    """Return {master: {"caps": {pin: fF}, "arcs": {(pin, table): (index_1, index_2, values)},
    "inputs": [pin], "function": text}}."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = related = table = None
        index_1 = index_2 = None
        values = []
        with opener(path, "rt") as handle:
            for line in handle:
                words = line.strip()
                match = re.match(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", words)
                if match:
                    cell = match.group(1) if match.group(1) in masters else None
                    if cell:
                        cells[cell] = {"caps": {}, "arcs": {}, "inputs": [], "function": None}
                    continue
                if cell is None:
                    continue
                match = re.match(r"pin\s*\(\s*\"?(\w+)\"?\s*\)", words)
                if match:
                    pin = match.group(1)
                    continue
                if re.match(r"direction\s*:\s*input\s*;", words) and pin:
                    cells[cell]["inputs"].append(pin)
                    continue
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", words)
                if match and pin:
                    cells[cell]["function"] = match.group(1)
                    continue
                match = re.match(r"capacitance\s*:\s*([\d.eE+-]+)", words)
                if match and pin:
                    cells[cell]["caps"][pin] = float(match.group(1))
                    continue
                match = re.match(r"related_pin\s*:\s*\"(\w+)\"", words)
                if match:
                    related = match.group(1)
                    continue
                match = re.match(r"(cell_rise|cell_fall|rise_transition|fall_transition)\s*\(", words)
                if match:
                    table = match.group(1)
                    values = []
                    continue
                if table:
                    match = re.match(r"index_([12])\s*\(\s*\"([^\"]*)\"", words)
                    if match:
                        numbers = [float(value) for value in match.group(2).split(",")]
                        if match.group(1) == "1":
                            index_1 = numbers
                        else:
                            index_2 = numbers
                        continue
                    values += [float(value) for value in re.findall(r"-?[\d.]+(?:[eE][+-]?\d+)?", words.replace("values", ""))
                               if words.startswith(("values", "\""))]
                    if words.endswith(");"):
                        rows = [values[i:i + len(index_2)] for i in range(0, len(values), len(index_2))]
                        cells[cell]["arcs"][(related, table)] = (index_1, index_2, rows)
                        table = None
    missing = [master for master in masters if master not in cells]
    if missing:
        sys.exit(f"no Liberty view of {', '.join(missing)}")
    return cells


def lookup(table, slew, load):
    """Interpolate a Liberty table at an input slew and a load, extrapolating at the edges."""
    index_1, index_2, rows = table

    def bracket(axis, value):
        i = min(max(bisect.bisect_left(axis, value) - 1, 0), len(axis) - 2)
        return i, (value - axis[i]) / (axis[i + 1] - axis[i])

    i, u = bracket(index_1, slew)
    j, v = bracket(index_2, load)
    low = rows[i][j] + v * (rows[i][j + 1] - rows[i][j])
    high = rows[i + 1][j] + v * (rows[i + 1][j + 1] - rows[i + 1][j])
    return low + u * (high - low)


def gate_delay(cell, slew, load, late):
    """Delay and output slew of a gate, the worst arc when late, the best when early."""
    pick = max if late else min
    results = []
    for (pin, table), data in cell["arcs"].items():
        if table not in ("cell_rise", "cell_fall"):
            continue
        transition = "rise_transition" if table == "cell_rise" else "fall_transition"
        results.append((lookup(data, slew, load), lookup(cell["arcs"][(pin, transition)], slew, load)))
    return pick(results)


def first_input(cell):
    return min(pin for pin, _ in cell["arcs"])


def evaluate(text, values):
    """Value of a Liberty function for {pin: bool}: ! and ' invert, then ^, then * & and a space, then + |."""
    tokens = re.findall(r"\w+|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take(expected=None):
        nonlocal position
        token = peek()
        if token is None or expected and token != expected:
            raise ValueError(f"bad Liberty function {text!r}")
        position += 1
        return token

    def primary():
        token = take()
        if token == "!":
            value = not primary()
        elif token == "(":
            value = either()
            take(")")
        elif token in ("0", "1"):
            value = token == "1"
        elif re.fullmatch(r"[A-Za-z_]\w*", token):
            if token not in values:
                raise ValueError(f"Liberty function {text!r} names {token}, which is not an input")
            value = values[token]
        else:
            raise ValueError(f"bad Liberty function {text!r}")
        while peek() == "'":
            take()
            value = not value
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = value != primary()
        return value

    def both():
        value = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            value = exclusive() and value
        return value

    def either():
        value = both()
        while peek() in ("+", "|"):
            take()
            value = both() or value
        return value

    value = either()
    if peek() is not None:
        raise ValueError(f"bad Liberty function {text!r}")
    return value


def form_label(form):
    names = " + ".join(gate["master"].split("_")[0] for gate in form["gates"])
    tied = any(source in ("high", "low") for gate in form["gates"] for source in gate.values())
    return f"{names}, tied" if tied else names


def form_chain(form):
    """Return the masters of the form's longest run of gates from an input to its output."""
    depth = {}
    before = {}
    for gate in form["gates"]:
        sources = [source.removeprefix("gate:") for pin, source in gate.items()
                   if pin not in ("name", "master") and source.startswith("gate:")]
        previous = max(sources, key=lambda name: depth[name], default=None)
        depth[gate["name"]] = 1 + (depth[previous] if previous else 0)
        before[gate["name"]] = previous
    masters = {gate["name"]: gate["master"] for gate in form["gates"]}
    chain = []
    name = form["gates"][-1]["name"]
    while name:
        chain.insert(0, masters[name])
        name = before[name]
    return chain


def form_faults(master, form, cells):
    """Return why a form is not the master's function over every input, as read from the Liberty."""
    gate_cell = cells[master]
    label = f"{master} as {form_label(form)}"
    if not gate_cell["function"] or not gate_cell["inputs"]:
        return [f"{label}: the Liberty gives {master} no output function"]
    faults = []
    seen = set()
    for gate in form["gates"]:
        cell = cells[gate["master"]]
        pins = {pin: source for pin, source in gate.items() if pin not in ("name", "master")}
        if not cell["function"]:
            faults.append(f"{label}: the Liberty gives {gate['master']} no output function")
        if set(pins) != set(cell["inputs"]):
            faults.append(f"{label}: gate {gate['name']} connects {', '.join(sorted(pins))}, and "
                          f"{gate['master']} has the inputs {', '.join(sorted(cell['inputs']))}")
        for pin, source in pins.items():
            if not (source in ("high", "low") or source.startswith("pin:") and source[4:] in gate_cell["inputs"]
                    or source.startswith("gate:") and source[5:] in seen):
                faults.append(f"{label}: {gate['name']}/{pin} takes {source}, which is neither an input of "
                              f"{master}, an earlier gate of the form nor a tie")
        seen.add(gate["name"])
    if faults:
        return faults

    # Compare every input combination
    for combination in range(1 << len(gate_cell["inputs"])):
        values = {pin: bool(combination >> bit & 1) for bit, pin in enumerate(gate_cell["inputs"])}
        nets = {}
        for gate in form["gates"]:
            cell = cells[gate["master"]]
            inputs = {}
            for pin in cell["inputs"]:
                source = gate[pin]
                inputs[pin] = values[source[4:]] if source.startswith("pin:") else \
                    nets[source[5:]] if source.startswith("gate:") else source == "high"
            nets[gate["name"]] = evaluate(cell["function"], inputs)
        expected = evaluate(gate_cell["function"], values)
        if nets[form["gates"][-1]["name"]] != expected:
            setting = " ".join(f"{pin}={int(value)}" for pin, value in values.items())
            return [f"{label} is not equivalent: at {setting} {master} gives {int(expected)} and the form "
                    f"{int(not expected)}"]
    return []


def module_supply(content, need, forms):
    """Return {master: {form label: copies}} that one module's spares give, each cell used once, direct first."""
    free = Counter(content)
    supply = {master: {"direct": free[master]} for master in need}
    for master in need:
        free[master] = 0
    for master, master_forms in forms.items():
        if master not in need:
            continue
        for form in master_forms:
            parts = Counter(gate["master"] for gate in form["gates"])
            copies = min(free[part] // count for part, count in parts.items())
            for part, count in parts.items():
                free[part] -= copies * count
            supply[master][form_label(form)] = supply[master].get(form_label(form), 0) + copies
    return supply


def chain_delay(chain, cells, slew, end_load, wire_um, rc, late):
    """Delay of a chain of gates, the route shared out evenly over its nets, with Elmore wire delay."""
    segment = wire_um / (len(chain) + 1)
    resistance, capacitance = rc
    total = resistance * capacitance * segment * segment / 2
    for index, master in enumerate(chain):
        cell = cells[master]
        if index + 1 < len(chain):
            following = cells[chain[index + 1]]
            pin_load = following["caps"][first_input(following)]
        else:
            pin_load = end_load
        wire_load = capacitance * segment
        delay, slew = gate_delay(cell, slew, pin_load + wire_load, late)
        total += delay + resistance * segment * (wire_load / 2 + pin_load)
    return total


def read_paths(path):
    """Return the header, {(start, end): row} and {(tap, end): row} of a report of flow/id_paths.tcl."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    if len(lines) < 3 or not lines[0].startswith("level "):
        sys.exit(f"{path} is not a bus path report")
    rows = {}
    through = {}
    for line in lines[2:]:
        words = line.split()
        if not words or words[0] == "through":
            continue
        if len(words) < 6 or words[2] == "none":
            sys.exit(f"{path}: no path from {words[0]} to {words[1]}")
        if len(words) == 7:
            through[(words[0], words[1])] = {"slack": float(words[2]), "arrival": float(words[3]), "tap": float(words[4]),
                                             "cells": int(words[5]), "endpoint": words[6]}
            continue
        rows[(words[0], words[1])] = {"slack": float(words[2]), "arrival": float(words[3]), "required": float(words[4]),
                                      "clock": float(words[5]), "buffered": float(words[6]), "cells": int(words[7]),
                                      "wire": float(words[8]), "endpoint": words[9]}
    return lines[0], rows, through


def read_def(path):
    """Return the spare cells by module and the register interface's cells, in um."""
    modules = {}
    interface = []
    scale = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if not match:
                    continue
                name, master = match.group(1).replace("\\", ""), match.group(2)
                x, y = int(match.group(4)) / scale, int(match.group(5)) / scale
                if name.startswith("spare_"):
                    parts = name.split("_")
                    module = "_".join(parts[:3] if parts[1].startswith("g") else parts[:2])
                    modules.setdefault(module, []).append((master, x, y))
                elif re.match(r"^(\w+\.)?u_ahb_registers\.", name):
                    interface.append((name, x, y))
    if not modules or not interface:
        sys.exit(f"{path}: no spare modules or no register interface cells")
    return modules, interface


def paper_gates(settings, level_name):
    """Return the ID value and the change's gates by master, with the revision AO22s, as the plan wires them."""
    level = settings[level_name]
    eco = settings["eco"]
    major, minor = settings["value"]["release"]
    value = level["lanes"] | settings["value"]["metal_revision"] << 4 | minor << 8 | major << 12
    need = Counter(dict(level["gates"]))
    ones = [bit for bit in range(32) if value >> bit & 1 and bit not in eco["revision_bits"]]
    need[settings["value"]["bit_gate"]] += len(ones)
    need[eco["revision_bit"]["master"]] += len(eco["revision_bits"])
    return value, dict(need)


def plan_differences(settings, level_name, need):
    """Return how the budget's gate count differs from the plan's, master by master."""
    _value, gates = change_gates(settings, level_name, settings["value"]["metal_revision"])
    planned = Counter(gate["master"] for gate in gates)
    differences = []
    for master in sorted(set(planned) | set(need)):
        if planned.get(master, 0) != need.get(master, 0):
            differences.append(f"the budget counts {need.get(master, 0)} {master} and the plan "
                               f"(scripts/id_plan.py) {planned.get(master, 0)}")
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--settings", required=True, help="ID register settings (TOML)")
    parser.add_argument("--spares", required=True, help="spare cell settings (TOML)")
    parser.add_argument("--def", dest="def_path", required=True, help="spare ECO DEF")
    parser.add_argument("--paths-ss", required=True)
    parser.add_argument("--paths-ff", required=True)
    parser.add_argument("--lib-ss", nargs="+", required=True)
    parser.add_argument("--lib-ff", nargs="+", required=True)
    parser.add_argument("--rc", required=True, help="the kit's wire RC settings")
    parser.add_argument("--reach", type=float, help="reach from the register interface in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.settings, "rb") as handle:
        settings = tomllib.load(handle)
    with open(args.spares, "rb") as handle:
        spares = tomllib.load(handle)
    if args.level not in settings:
        sys.exit(f"{args.settings} has no section for {args.level}")
    level = settings[args.level]
    budget = settings["budget"]
    reach = args.reach if args.reach is not None else budget["reach_um"]
    lines = []

    def say(text=""):
        print(text)
        lines.append(text)

    # Compose the ID value and the gates of the change
    value, need = paper_gates(settings, args.level)
    ones = bin(value).count("1")
    bit_gate = settings["value"]["bit_gate"]
    revision_gate = settings["eco"]["revision_bit"]["master"]
    revision_bits = settings["eco"]["revision_bits"]
    say(f"ID register of {args.level}: value 0x{value:08X}, {ones} bits read 1, {sum(need.values())} gates "
        f"with {len(revision_bits)} revision {revision_gate.split('_')[0]}")

    # Hold the count to the plan's own
    faults = plan_differences(settings, args.level, need)
    if faults:
        for fault in faults:
            print(f"FAIL: {fault}")
        sys.exit(1)
    print(f"the plan (scripts/id_plan.py) takes the same {sum(need.values())} gates by master")

    # At revision 0 a tie blocks the term's path through each revision AO22. A revision step only moves that
    # tie, so the budget times the path as live.
    paths = list(level["paths"])
    for path in level["paths"]:
        if path["ends"] == ["read_data"] and path["chain"][-1] == bit_gate:
            name = path["name"].removesuffix(" to data") + " to revision"
            paths.append(dict(path, name=name, chain=path["chain"][:-1] + [revision_gate]))

    # Read the spare masters at both corners
    forms = settings.get("forms", {})
    masters = set(need) | {budget["pad_buffer"]} | set(forms)
    for path in paths:
        masters |= set(path["chain"])
    for master_forms in forms.values():
        for form in master_forms:
            masters |= {gate["master"] for gate in form["gates"]}
    libraries = {"slow": read_liberty(args.lib_ss, masters), "fast": read_liberty(args.lib_ff, masters)}
    print(f"read {len(masters)} masters at SS and FF")

    # Check each equivalent form against its gate's function in the Liberty at both corners
    module_content = {master: count for master, count in spares["module"]["cells"]}
    faults = []
    for master, master_forms in forms.items():
        for form in master_forms:
            faults += [f"{master} as {form_label(form)}: {gate['master']} is not a spare master"
                       for gate in form["gates"] if gate["master"] not in module_content]
            for cells in libraries.values():
                faults += form_faults(master, form, cells)
    if faults:
        for fault in dict.fromkeys(faults):
            print(f"FAIL: {fault}")
        sys.exit(1)
    print(f"{sum(len(master_forms) for master_forms in forms.values())} equivalent forms give their gates' "
          f"Liberty functions at SS and FF")

    # Read the wire RC of signal nets
    with open(args.rc) as handle:
        match = re.search(r"set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", handle.read())
    if not match:
        sys.exit(f"{args.rc} sets no signal wire RC")
    rc = (float(match.group(1)), float(match.group(2)))

    # Count the modules and cells within reach of the register interface
    modules, interface = read_def(args.def_path)
    near = []
    for module, cells in sorted(modules.items()):
        centre_x = sum(x for _, x, _ in cells) / len(cells)
        centre_y = sum(y for _, _, y in cells) / len(cells)
        distance = min(math.hypot(centre_x - x, centre_y - y) for _, x, y in interface)
        if distance <= reach:
            near.append((distance, module, centre_x, centre_y, cells))
    near.sort()
    have = {}
    for _, _, _, _, cells in near:
        for master, _, _ in cells:
            have[master] = have.get(master, 0) + 1
    say(f"{len(near)} of {len(modules)} modules within {reach:g} um of the {len(interface)} register interface cells: "
        + ", ".join(f"{module} ({distance:.1f} um)" for distance, module, _, _, _ in near))

    # Supply the change from each module within reach, each spare cell once, the direct form first
    for master in need:
        if master not in module_content:
            sys.exit(f"{master} is not in a spare module")
    supply = {master: Counter() for master in need}
    for _, _, _, _, cells in near:
        for master, copies in module_supply([cell for cell, _, _ in cells], need, forms).items():
            supply[master].update(copies)
    say()
    say(f"{'master':24s} {'change':>6s} {'in reach':>8s} {'cover':>6s} {'forms':>6s} {'with forms':>10s}")
    direct_cover = {}
    form_cover = {}
    for master, count in sorted(need.items()):
        direct = supply[master]["direct"]
        extra = sum(supply[master].values()) - direct
        direct_cover[master] = direct / count
        form_cover[master] = (direct + extra) / count
        say(f"{master:24s} {count:6d} {direct:8d} {direct_cover[master]:6.1f} {extra:6d} {form_cover[master]:10.1f}")
    counted = [(master, form) for master in forms if master in need for form in forms[master]
               if supply[master][form_label(form)]]
    idle = [(master, form) for master in forms if master in need for form in forms[master]
            if not supply[master][form_label(form)]]
    say("forms counted: " + ("; ".join(f"{master.split('_')[0]} as {form_label(form)}, "
                                       f"{supply[master][form_label(form)]} copies" for master, form in counted)
                             if counted else "none"))
    if idle:
        say("forms left without free cells in reach: "
            + "; ".join(f"{master.split('_')[0]} as {form_label(form)}" for master, form in idle))
    short = [f"{master} {cover:.1f} times" for master, cover in sorted(form_cover.items()) if cover < 2.0]
    for title, covers in (("direct-form cover", direct_cover), ("cover with equivalent forms", form_cover)):
        least = min(covers.values())
        lowest = ", ".join(master for master, cover in sorted(covers.items()) if cover == least)
        say(f"{title} {least:.1f} times ({lowest}), {'twice over' if least >= 2.0 else 'below twice over'}")
    buffers = sum(have.get(master, 0) for master in module_content if master.startswith("BUF"))
    say(f"buffers in reach for hold padding: {buffers}")

    # Time each counted form in place of its gate on every path through one
    timed = [(None, path) for path in paths]
    for master, form in counted:
        title = f"with {master.split('_')[0]} as {form_label(form)}"
        chain = form_chain(form)
        for path in paths:
            if master in path["chain"]:
                timed.append((title, dict(path, chain=[part for gate in path["chain"]
                                                       for part in (chain if gate == master else [gate])])))

    # Time each new path from the released layout's bus paths
    header_ss, slow, slow_through = read_paths(args.paths_ss)
    header_ff, fast, fast_through = read_paths(args.paths_ff)
    hits_net = level["taps"]["read_hits"]
    for header, corner, delay in ((header_ss, "slow", "max"), (header_ff, "fast", "min")):
        if f"level {args.level}," not in header or f"corner {corner}, {delay} paths" not in header:
            sys.exit(f"expected {delay} paths of {args.level} at the {corner} corner, got: {header}")
    registers = {}
    for name, x, y in interface:
        group = "read_data" if ".ahb_rdata" in name else "phase" if ".phase" in name else \
            "response" if re.search(r"\.ahb_(resp|readyout)\$", name) else None
        if group:
            registers.setdefault(group, []).append((x, y))
    say()
    say(f"{'master':24s} {'SS late':>8s} {'FF early':>8s}  delay in ps into a like gate's pin, with 10 um of wire at SS")
    for master in sorted(masters):
        late_cell, early_cell = libraries["slow"][master], libraries["fast"][master]
        late, _ = gate_delay(late_cell, budget["slew_ps"]["slow"],
                             late_cell["caps"][first_input(late_cell)] + rc[1] * 10.0, True)
        early, _ = gate_delay(early_cell, budget["slew_ps"]["fast"], early_cell["caps"][first_input(early_cell)], False)
        say(f"{master:24s} {late * budget['derate']['late']:8.1f} {early * budget['derate']['early']:8.1f}")
    pad = libraries["fast"][budget["pad_buffer"]]
    pad_delay, _ = gate_delay(pad, budget["slew_ps"]["fast"], pad["caps"][first_input(pad)] + rc[1] * 2.0, False)
    pad_delay *= budget["derate"]["early"]
    say()
    say("new paths, setup at SS and a lower bound of hold at FF, in ps, on the flow's extraction")
    say(f"{'path':22s} {'end':10s} {'gates':>5s} {'wire_um':>7s} {'SS add':>7s} {'setup':>7s} {'FF add':>7s} "
        f"{'hold':>6s} {'pads':>4s}")
    worst_setup = worst_hold = None
    heading = None
    for title, path in timed:
        if title != heading:
            say(title)
            heading = title
        for end in path["ends"]:
            key = (path["start"], end)
            if key not in slow or key not in fast:
                sys.exit(f"the reports have no path from {path['start']} to {end}")

            # Route out to the farthest end register from the module nearest the group and back
            middle_x = sum(x for x, _ in registers[end]) / len(registers[end])
            middle_y = sum(y for _, y in registers[end]) / len(registers[end])
            centre_x, centre_y = min(((x, y) for _, _, x, y, _ in near),
                                     key=lambda centre: math.hypot(centre[0] - middle_x, centre[1] - middle_y))
            farthest = max(abs(centre_x - x) + abs(centre_y - y) for x, y in registers[end])
            wire = 2 * farthest + spares["placement"]["spread_um"] * (len(path["chain"]) - 1)

            added_ss = budget["derate"]["late"] * chain_delay(path["chain"], libraries["slow"], budget["slew_ps"]["slow"],
                                                              budget["end_load_ff"], wire, rc, True)
            added_ff = budget["derate"]["early"] * chain_delay(path["chain"], libraries["fast"], budget["slew_ps"]["fast"],
                                                               budget["end_load_ff"], 0.0, rc, False)
            if path.get("through"):
                if (hits_net, end) not in slow_through or (hits_net, end) not in fast_through:
                    sys.exit(f"the reports have no path through {hits_net} to {end}")
                late, early = slow_through[(hits_net, end)], fast_through[(hits_net, end)]
                setup = late["slack"] - added_ss
                hold = early["slack"] - (early["tap"] - fast[key]["buffered"]) + added_ff
            else:
                setup = slow[key]["required"] - slow[key]["arrival"] - added_ss
                hold = fast[key]["buffered"] + added_ff - fast[key]["required"]
            pads = max(0, math.ceil((budget["hold_goal_ps"] - hold) / pad_delay))
            worst_setup = setup if worst_setup is None else min(worst_setup, setup)
            worst_hold = hold if worst_hold is None else min(worst_hold, hold)
            say(f"{path['name']:22s} {end:10s} {len(path['chain']):5d} {wire:7.1f} {added_ss:7.1f} {setup:7.1f} "
                f"{added_ff:7.1f} {hold:6.1f} {pads:4d}")
    say(f"a {budget['pad_buffer']} pads hold by {pad_delay:.1f} ps at FF")
    say(f"worst new setup slack {worst_setup:.1f} ps at SS, worst new hold slack {worst_hold:.1f} ps at FF "
        f"(lower bound, goal {budget['hold_goal_ps']:g} ps)")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    faults = []
    if short:
        faults.append(f"the modules within {reach:g} um do not cover the change twice: {', '.join(short)}")
    if worst_setup < 0:
        faults.append("a new path misses setup at SS")
    if worst_hold < 0:
        faults.append("a new path misses hold at FF before padding")
    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        sys.exit(1)
    print(f"pass: the change fits the spares within reach twice over and meets both bounds, see {args.out}")


if __name__ == "__main__":
    main()
