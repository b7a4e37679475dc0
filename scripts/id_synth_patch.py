#!/usr/bin/env python3
"""ID register change made on the released synthesis netlist, as the ECO makes it on the layout."""
import argparse
import re
import sys
import tomllib

from id_plan import change_gates

INSTANCE = re.compile(r"^  (\w+) (\\\S+ |\w+) \($")
PIN = re.compile(r"^    \.(\w+)\((.*)\),?$")
READ_DATA = re.compile(r"^\\?(?:\w+\.)?u_ahb_registers\.ahb_rdata\[(\d+)\]")
LAYOUT_INSTANCE = re.compile(r"^\s*(\w+)\s+\S+\s*\((\.[^;]*?)\);", re.M)
LAYOUT_PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
BUFFER = re.compile(r"^(BUFx\d+f?|HB\dxp67)_ASAP7_75t_(L|SL|R)$")


def read_netlist(path):
    """Return the lines and [(start line, master, name, {pin: (line, net)})] of a flat netlist."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    cells = []
    current = None
    for number, line in enumerate(lines):
        match = INSTANCE.match(line)
        if match:
            current = (number, match.group(1), match.group(2).strip(), {})
            cells.append(current)
            continue
        if current is not None:
            found = PIN.match(line)
            if found:
                current[3][found.group(1)] = (number, found.group(2).strip())
            elif line.strip() == ");":
                current = None
    if not cells:
        sys.exit(f"{path}: no cell instances")
    return lines, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="released synthesis netlist")
    parser.add_argument("--layout", required=True, help="netlist of the layout that the taps are named in")
    parser.add_argument("--settings", required=True, help="ID register settings (TOML)")
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.settings, "rb") as handle:
        settings = tomllib.load(handle)
    value, gates = change_gates(settings, args.level, settings["value"]["metal_revision"])
    lines, cells = read_netlist(args.netlist)
    print(f"read {len(cells)} cells from {args.netlist}")
    nets = set()
    loads = {}
    flops = {}
    for number, master, name, pins in cells:
        for pin, (line, net) in pins.items():
            nets.add(net)
            loads.setdefault(net, []).append((name, pin, line))
        match = READ_DATA.match(name)
        if match and "D" in pins:
            flops[int(match.group(1))] = pins["D"]
    if sorted(flops) != list(range(32)):
        sys.exit(f"found read data registers {sorted(flops)}, expected bits 0 to 31")

    # Take a tap that the layout's buffers renamed back to the net that synthesis gave it
    driver = {}
    with open(args.layout) as handle:
        text = handle.read()
    for master, body in LAYOUT_INSTANCE.findall(text):
        if BUFFER.match(master):
            pins = dict(LAYOUT_PIN.findall(body))
            if "Y" in pins and "A" in pins:
                driver[pins["Y"].strip()] = pins["A"].strip()
    if not driver:
        sys.exit(f"{args.layout}: no buffer found")

    def synthesis_net(net):
        seen = [net]
        while net not in nets and net in driver:
            net = driver[net]
            seen.append(net)
        if net not in nets:
            sys.exit(f"tap net {seen[0]} has no net of the synthesis netlist behind its buffers")
        if len(seen) > 1:
            print(f"tap {seen[0]} is {net} in the synthesis netlist")
        return net

    taps = settings[args.level]["taps"]

    def tap(reference):
        name, _, index = reference.partition("#")
        return synthesis_net(taps[name].split()[int(index or 0)])

    # Wire each gate, and move the loads that it takes
    outputs = {gate["name"]: f"id_{gate['name']}" for gate in gates}
    instances = []
    moved = []
    for gate in gates:
        connections = []
        for pin, source in gate.items():
            if pin in ("name", "master", "takes", "bit"):
                continue
            if source.startswith("tap:"):
                net = tap(source[4:])
            elif source.startswith("gate:"):
                net = outputs[source[5:]]
            elif source.startswith("data:"):
                net = flops[int(source[5:])][1]
            elif source in ("high", "low"):
                net = "1'b1" if source == "high" else "1'b0"
            else:
                sys.exit(f"gate {gate['name']}: input {pin} = {source} is not a tap, gate, data bit or tie")
            connections.append((pin, net))
        connections.append(("Y", outputs[gate["name"]]))
        instances.append((gate["master"], f"id_{gate['name']}_gate", connections))
        if "takes" in gate:
            net = tap(gate["takes"])
            moved += [(line, net, outputs[gate["name"]]) for name, pin, line in loads[net] if pin not in ("Y", "QN", "Q")]
        if "bit" in gate:
            line, net = flops[gate["bit"]]
            moved.append((line, net, outputs[gate["name"]]))

    # Write the netlist with the moved loads, the new wires and the new cells
    for line, net, new in moved:
        if f"({net})" not in lines[line]:
            sys.exit(f"line {line + 1} does not connect {net}")
        lines[line] = lines[line].replace(f"({net})", f"({new})")
    first_wire = next(number for number, line in enumerate(lines) if line.startswith("  wire "))
    end = max(number for number, line in enumerate(lines) if line.strip() == "endmodule")
    body = []
    for master, name, connections in instances:
        body.append(f"  {master} {name} (")
        body += [f"    .{pin}({net})" + ("," if index < len(connections) - 1 else "")
                 for index, (pin, net) in enumerate(connections)]
        body.append("  );")
    lines = lines[:first_wire] + [f"  wire {net};" for net in outputs.values()] + lines[first_wire:end] + body + lines[end:]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"ID 0x{value:08X}: {len(instances)} cells added, {len(moved)} loads moved, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
