#!/usr/bin/env python3
"""ID register ECO plan: spare cells and connections on the spare ECO's layout."""
import argparse
import json
import math
import re
import sys
import tomllib

from spare_plan import read_lef

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
READ_DATA = re.compile(r"^(?:\w+\.)?u_ahb_registers\.ahb_rdata\[(\d+)\]")
INTERFACE = re.compile(r"^(?:\w+\.)?u_ahb_registers\.")
SPARE = re.compile(r"^(spare_(?:g\d{2}_\d{2}|d\d{2}))_")


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    """Return scale, components {raw name: (master, x, y)} and nets {raw name: [(raw cell, pin)]}."""
    scale = None
    components = {}
    nets = {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    scale = int(line.split()[3])
                elif line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("NETS "):
                    section = "nets"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y, _orient = match.groups()
                    components[name] = (master, int(x), int(y))
                continue

            # Connections come before the first property of a net, and the routing is skipped
            text = line.strip()
            if text.startswith("- "):
                words = text.split(None, 2)
                net = words[1]
                nets[net] = []
                text = words[2] if len(words) > 2 else ""
            elif net is None:
                continue
            head, plus, _ = text.partition("+")
            for cell, pin in CONNECTION.findall(head):
                if cell != "PIN":
                    nets[net].append((cell, pin))
            if plus or ";" in head:
                net = None
    if scale is None or not components or not nets:
        sys.exit(f"{path}: no units, components or nets")
    return scale, components, nets


def distance(first, second):
    return math.hypot(first[0] - second[0], first[1] - second[1])


def change_gates(settings, level_name, revision):
    """Return the ID value and the gates of the change, each with its master and its pins' sources."""
    level = settings[level_name]
    eco = settings["eco"]
    major, minor = settings["value"]["release"]
    value = level["lanes"] | revision << 4 | minor << 8 | major << 12
    gates = [dict(gate) for gate in level["eco"]["gates"]]
    for bit in range(32):
        if bit in eco["revision_bits"]:
            pins = eco["revision_bit"]
            tie = "high" if value >> bit & 1 else "low"
            gates.append({"name": f"read_data_{bit}", "master": pins["master"], pins["revision"]: tie,
                          pins["term"]: "gate:" + eco["term"], pins["data"]: f"data:{bit}", pins["high"]: "high",
                          "bit": bit})
        elif value >> bit & 1:
            pins = eco["set_bit"]
            gates.append({"name": f"read_data_{bit}", "master": pins["master"], pins["data"]: f"data:{bit}",
                          pins["term"]: "gate:" + eco["term"], "bit": bit})
    return value, gates


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="spare ECO DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True, help="ID register settings (TOML)")
    parser.add_argument("--level", required=True)
    parser.add_argument("--revision", type=int, help="metal revision in place of the settings' value")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    with open(args.settings, "rb") as handle:
        settings = tomllib.load(handle)
    level = settings[args.level]
    eco = settings["eco"]
    reach = settings["budget"]["reach_um"]
    lef = read_lef(args.lef)
    scale, components, nets = read_def(args.def_path)
    print(f"read {len(components)} cells and {len(nets)} nets from {args.def_path}")

    def centre(cell):
        master, x, y = components[cell]
        width, height = lef[master][0], lef[master][1]
        return (x / scale + width / 2, y / scale + height / 2)

    # Net of each pin, and each net's driver
    net_of = {}
    for net, pins in nets.items():
        for cell, pin in pins:
            net_of[(cell, pin)] = net

    def driver(net):
        found = [cell for cell, pin in nets[net] if cell in components and pin in lef[components[cell][0]][3]]
        return found[0] if found else None

    # Value, and the gates of each read data bit
    flops = {}
    for cell in components:
        match = READ_DATA.match(plain(cell))
        if match and (cell, "D") in net_of:
            flops[int(match.group(1))] = cell
    if sorted(flops) != list(range(32)):
        sys.exit(f"found read data registers {sorted(flops)}, expected bits 0 to 31")
    revision = settings["value"]["metal_revision"] if args.revision is None else args.revision
    value, gates = change_gates(settings, args.level, revision)

    # Resolve each input to an existing net, a new net or a tie
    taps = level["taps"]

    def tap_net(reference):
        name, _, index = reference.partition("#")
        found = taps[name].split()
        net = found[int(index or 0)]
        if net not in nets:
            sys.exit(f"tap {reference}: net {net} is not in the layout")
        return net

    names = {gate["name"] for gate in gates}
    for gate in gates:
        gate["inputs"] = {}
        for pin, source in gate.items():
            if pin in ("name", "master", "takes", "bit", "inputs"):
                continue
            if source.startswith("tap:"):
                gate["inputs"][pin] = ("net", tap_net(source[4:]))
            elif source.startswith("gate:"):
                if source[5:] not in names:
                    sys.exit(f"gate {gate['name']}: no gate {source[5:]}")
                gate["inputs"][pin] = ("gate", source[5:])
            elif source.startswith("data:"):
                gate["inputs"][pin] = ("net", net_of[(flops[int(source[5:])], "D")])
            elif source in ("high", "low"):
                gate["inputs"][pin] = ("tie", source)
            else:
                sys.exit(f"gate {gate['name']}: input {pin} = {source} is not a tap, gate, data bit or tie")
        if set(gate["inputs"]) != set(lef[gate["master"]][2]):
            sys.exit(f"gate {gate['name']}: inputs {sorted(gate['inputs'])} against {gate['master']}'s {lef[gate['master']][2]}")
        gate["loads"] = []
        if "takes" in gate:
            net = tap_net(gate["takes"])
            gate["loads"] = [(cell, pin, net) for cell, pin in nets[net]
                             if cell in components and pin in lef[components[cell][0]][2]]
        if "bit" in gate:
            flop = flops[gate["bit"]]
            gate["loads"] = [(flop, "D", net_of[(flop, "D")])]

    # Anchor each gate between the cells it joins, gates by the mean of their neighbours
    fixed = {}
    for gate in gates:
        points = []
        for kind, source in gate["inputs"].values():
            if kind == "net" and driver(source):
                points.append(centre(driver(source)))
        points += [centre(cell) for cell, _, _ in gate["loads"]]
        fixed[gate["name"]] = points
    users = {gate["name"]: [] for gate in gates}
    for gate in gates:
        for kind, source in gate["inputs"].values():
            if kind == "gate":
                users[source].append(gate["name"])
    interface = [centre(cell) for cell in components if INTERFACE.match(plain(cell))]
    middle = (sum(x for x, _ in interface) / len(interface), sum(y for _, y in interface) / len(interface))
    anchor = {name: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
              if points else middle for name, points in fixed.items()}
    for _ in range(20):
        for gate in gates:
            points = list(fixed[gate["name"]])
            points += [anchor[source] for kind, source in gate["inputs"].values() if kind == "gate"]
            points += [anchor[user] for user in users[gate["name"]]]
            anchor[gate["name"]] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # Take the free spare of each master nearest its gate's anchor, read data gates first
    spares = {cell: components[cell][0] for cell in components if SPARE.match(cell)
              and not cell.endswith(("_tielo", "_tiehi"))}
    used = set()
    order = sorted(gates, key=lambda gate: (0 if "bit" in gate else 1))
    for gate in order:
        choices = sorted((distance(centre(cell), anchor[gate["name"]]), cell) for cell, master in spares.items()
                         if master == gate["master"] and cell not in used)
        if not choices:
            sys.exit(f"gate {gate['name']}: no free {gate['master']} is left")
        gate["spare"] = choices[0][1]
        used.add(gate["spare"])
        gate["module"] = SPARE.match(gate["spare"]).group(1)
        gate["reach"] = min(distance(centre(gate["spare"]), point) for point in interface)
        if gate["reach"] > reach:
            sys.exit(f"gate {gate['name']}: the nearest free {gate['master']} is {gate['reach']:.1f} um from the "
                     f"register interface, beyond the reach of {reach} um")

    # Connections: every input and output pin of a used spare, and every moved load
    spare_of = {gate["name"]: gate["spare"] for gate in gates}
    outputs = {gate["name"]: f"id_{gate['name']}" for gate in gates}
    connections = []
    for gate in gates:
        for pin, (kind, source) in sorted(gate["inputs"].items()):
            net = {"net": source, "gate": outputs.get(source), "tie": f"{gate['module']}_{source}"}[kind]
            before = net_of.get((gate["spare"], pin))
            connections.append({"cell": gate["spare"], "pin": pin, "from": before, "to": net})
        output = lef[gate["master"]][3][0]
        connections.append({"cell": gate["spare"], "pin": output, "from": net_of.get((gate["spare"], output)),
                            "to": outputs[gate["name"]]})
        for cell, pin, before in gate["loads"]:
            connections.append({"cell": cell, "pin": pin, "from": before, "to": outputs[gate["name"]]})
    changes = [entry for entry in connections if entry["from"] != entry["to"]]
    changed_nets = sorted({entry["from"] for entry in changes if entry["from"]} |
                          {entry["to"] for entry in changes})
    new_nets = sorted(outputs.values())
    for net in new_nets:
        if net in nets:
            sys.exit(f"net {net} is already in the layout")

    # Write the plan for the ECO script, the checks and the record
    def tcl_word(text):
        return "{" + text + "}"

    with open(args.tcl, "w") as handle:
        handle.write(f"# ID register ECO plan of {args.level}, written by scripts/id_plan.py\n")
        handle.write(f"set id_value {value}\n")
        handle.write("set id_new_nets {" + " ".join(tcl_word(net) for net in new_nets) + "}\n")
        handle.write("set id_changes {\n")
        for entry in changes:
            handle.write(f"    {{{tcl_word(entry['cell'])} {entry['pin']} {tcl_word(entry['to'])}}}\n")
        handle.write("}\n")
        handle.write("set id_changed_nets {" + " ".join(tcl_word(net) for net in changed_nets) + "}\n")
        handle.write("set id_gates {\n")
        for gate in gates:
            pins = [pin for pin, (kind, _) in sorted(gate["inputs"].items()) if kind != "tie"]
            handle.write(f"    {{{gate['name']} {gate['spare']} {{{' '.join(pins + [lef[gate['master']][3][0]])}}}}}\n")
        handle.write("}\n")
    blocked = []
    for gate in gates:
        if "bit" in gate and gate["bit"] in eco["revision_bits"] and not value >> gate["bit"] & 1:
            blocked.append(f"{gate['spare']}/{eco['revision_bit']['term']}")
    plan = {"level": args.level, "value": value, "revision": revision, "scale": scale, "blocked": blocked,
            "gates": [{"name": gate["name"], "master": gate["master"], "spare": gate["spare"],
                       "module": gate["module"], "reach_um": round(gate["reach"], 2)} for gate in gates],
            "connections": connections, "changes": changes, "changed_nets": changed_nets, "new_nets": new_nets}
    with open(args.json, "w") as handle:
        json.dump(plan, handle, indent=1)

    lines = [f"ID register plan of {args.level}: value 0x{value:08X}, metal revision {revision}",
             f"{len(gates)} spare gates in {len({gate['module'] for gate in gates})} modules, "
             f"{len(changes)} pin connections changed on {len(changed_nets)} nets, {len(new_nets)} of them new",
             "", f"{'gate':16} {'master':22} {'spare':28} {'reach_um':>8}"]
    for gate in gates:
        lines.append(f"{gate['name']:16} {gate['master']:22} {gate['spare']:28} {gate['reach']:8.1f}")
    lines += ["", f"{'cell':48} {'pin':4} {'from':24} to"]
    for entry in changes:
        lines.append(f"{plain(entry['cell']):48} {entry['pin']:4} {plain(entry['from'] or '-'):24} {plain(entry['to'])}")
    by_master = {}
    for gate in gates:
        by_master[gate["master"]] = by_master.get(gate["master"], 0) + 1
    lines += ["", "spares used by master: " + ", ".join(f"{master} {count}" for master, count in sorted(by_master.items()))]

    # Spares left for later metal fixes in the modules within reach of the register interface
    members = {}
    for cell in spares:
        members.setdefault(SPARE.match(cell).group(1), []).append(cell)
    near = sorted(module for module, cells in members.items()
                  if min(distance((sum(centre(cell)[0] for cell in cells) / len(cells),
                                   sum(centre(cell)[1] for cell in cells) / len(cells)), point)
                         for point in interface) <= reach)
    left = {}
    for module in near:
        for cell in members[module]:
            if cell not in used:
                left[spares[cell]] = left.get(spares[cell], 0) + 1
    lines += [f"modules within {reach:g} um of the register interface: {len(near)} ({', '.join(near)})",
              "spares left in them by master: " + ", ".join(f"{master} {count}" for master, count in sorted(left.items()))]
    plan["modules_in_reach"] = near
    plan["left_in_reach"] = left
    with open(args.json, "w") as handle:
        json.dump(plan, handle, indent=1)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
