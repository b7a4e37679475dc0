#!/usr/bin/env python3
"""Metal revision step on a netlist copy"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402
from gate_netlist import NetlistError, say  # noqa: E402

WRAPPER = "u_metal_revision"
BITS = 4
LOW_MASTER = re.compile(r"^TIELOx\d+_ASAP7_75t_S?[LR]$")
HIGH_MASTER = re.compile(r"^TIEHIx\d+_ASAP7_75t_S?[LR]$")


def wrapper_cell(netlist, name):
    """Find a cell of the wrapper, whichever separator flattening put between the names."""
    for separator in ("/", "."):
        instance = netlist.instances.get(f"{WRAPPER}{separator}{name}")
        if instance is not None:
            return instance
    return None


def logic_inputs():
    """Input pins of every combinational cell in the kit, by master name without its Vt suffix."""
    files = [path for path in gate_netlist.kit_models() if "_SEQ_" not in os.path.basename(path)]
    inputs = {}
    for master, ports in gate_netlist.model_ports(files).items():
        if master.startswith(("TIE", "TAPCELL", "FILLER", "DECAP")):
            continue
        inputs[master] = {port for port, direction in ports if direction == "input"}
    return inputs


def net_text(net):
    """Write a net as the netlist spells it, an escaped name ending in a space."""
    return f"{net} " if net.startswith("\\") else net


def find_ties(netlist, bit):
    """Return the tie-low cell of the bit and the tie-high cell, or fail on a missing or wrong one."""
    lows = {index: wrapper_cell(netlist, f"u_low_{index}") for index in range(BITS)}
    high = wrapper_cell(netlist, "u_high")
    for index, cell in lows.items():
        if cell is not None:
            say(f"  {cell.name} {cell.master}, L on {cell.pins.get('L')}")
    if high is not None:
        say(f"  {high.name} {high.master}, H on {high.pins.get('H')}")

    # Every bit needs a tie of its own
    # A merged tie leaves several bits on one net, and moving its loads would set them all.
    missing = [f"{WRAPPER}/u_low_{index}" for index, cell in lows.items() if cell is None]
    if high is None:
        missing.append(f"{WRAPPER}/u_high")
    if missing:
        raise NetlistError(f"tie cells missing from the netlist: {', '.join(missing)}. The bits of a missing tie-low "
                           f"cell are read from another tie net, so no step can set bit {bit} alone")
    for index, cell in lows.items():
        if not LOW_MASTER.match(cell.master) or "L" not in cell.pins:
            raise NetlistError(f"{cell.name} is a {cell.master} with pins {sorted(cell.pins)}, not a tie-low cell")
    if not HIGH_MASTER.match(high.master) or "H" not in high.pins:
        raise NetlistError(f"{high.name} is a {high.master} with pins {sorted(high.pins)}, not a tie-high cell")
    nets = [cell.pins["L"] for cell in lows.values()] + [high.pins["H"]]
    if len(set(nets)) != len(nets):
        raise NetlistError(f"the wrapper's tie cells share nets: {', '.join(nets)}")
    return lows[bit], high


def find_loads(netlist, net, driver):
    """Return every (instance, pin) on the net other than its driver, and fail on anything but a gate input."""
    if re.search(rf"^\s*(input|output|inout)\b[^;]*\b{re.escape(net)}\b", netlist.text, re.M):
        raise NetlistError(f"net {net} is a port of the module")
    for target, source in netlist.assigns.items():
        if net in (target, source) or re.search(rf"(?<![\w\\]){re.escape(net)}(?![\w$])", source):
            raise NetlistError(f"net {net} is in an assign to {target}")
    inputs = logic_inputs()
    loads = []
    for instance in netlist.instances.values():
        for pin, connected in instance.pins.items():
            if connected != net or (instance is driver and pin == "L"):
                continue
            model = gate_netlist.VT_SUFFIX.sub("_ASAP7_75t_R", instance.master)
            if model not in inputs:
                raise NetlistError(f"load {instance.name}/{pin} is on a {instance.master}, not a logic gate")
            if pin not in inputs[model]:
                raise NetlistError(f"{instance.name}/{pin} of {instance.master} drives net {net}, a second driver")
            loads.append((instance, pin))
    if not loads:
        raise NetlistError(f"net {net} of {driver.name} has no load")
    return loads


def write_copy(netlist, loads, low_net, high_net, out_path):
    """Write the netlist with each load moved, statement by statement, to a file beside the output."""
    pieces = []
    position = 0
    for instance, pin in sorted(loads, key=lambda load: (load[0].start, load[1])):
        if instance.start < position:
            continue
        statement = netlist.text[instance.start:instance.end]
        moved = statement
        for _, load_pin in [load for load in loads if load[0] is instance]:
            pattern = re.compile(rf"\.{load_pin}\s*\(\s*{re.escape(low_net)}\s*\)")
            connection = f".{load_pin}({net_text(high_net)})"
            moved, count = pattern.subn(lambda _: connection, moved)
            if count != 1:
                raise NetlistError(f"{count} connections of {instance.name}/{load_pin} to {low_net} in its statement")
        pieces += [netlist.text[position:instance.start], moved]
        position = instance.end
    pieces.append(netlist.text[position:])
    partial = out_path + ".partial"
    with open(partial, "w") as handle:
        handle.write("".join(pieces))
    return partial


def compare(original, copy, moved, high_net):
    """Fail unless the copy differs from the original in exactly the moved pins."""
    if copy.modules != original.modules or copy.assigns != original.assigns:
        raise NetlistError("the copy's module or assigns differ from the original's")
    if set(copy.instances) != set(original.instances):
        raise NetlistError("the copy's instances differ from the original's")
    changed = set()
    for name, instance in original.instances.items():
        other = copy.instances[name]
        if other.master != instance.master or set(other.pins) != set(instance.pins):
            raise NetlistError(f"{name} changed its cell or pins in the copy")
        for pin, net in instance.pins.items():
            if other.pins[pin] != net:
                changed.add((name, pin))
                if other.pins[pin] != high_net:
                    raise NetlistError(f"{name}/{pin} moved to {other.pins[pin]}, not {high_net}")
    if changed != moved:
        raise NetlistError(f"the copy differs in {len(changed)} pin connections, {len(moved)} moved")

    # Compare the text outside the instance statements, declarations and header included
    def outside(netlist):
        spans = sorted((instance.start, instance.end) for instance in netlist.instances.values())
        parts = []
        position = 0
        for start, end in spans:
            parts.append(netlist.text[position:start])
            position = end
        parts.append(netlist.text[position:])
        return "".join(parts)

    if outside(copy) != outside(original):
        raise NetlistError("the copy's text outside the moved cells differs from the original's")


def read_def_places(path, names, nets):
    """Read the places of some cells, and the pins of some nets, from a DEF."""
    places = {}
    pins = {}
    units = None
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith(("COMPONENTS ", "NETS ", "SPECIALNETS ")):
                section = text.split()[0]
            elif text.startswith("END "):
                section = None
            elif section == "COMPONENTS" and text.startswith("- "):
                words = text.split()
                name = words[1].replace("\\", "")
                placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                if name in names and placed:
                    places[name] = (int(placed.group(1)), int(placed.group(2)))
            elif section == "NETS":
                if text.startswith("- "):
                    name = text.split()[1].replace("\\", "")
                    current = name if name in nets else None
                    if current:
                        pins[current] = []
                if current:
                    header = text.split("+", 1)[0]
                    pins[current] += [(instance.replace("\\", ""), pin)
                                      for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header)]
                    if "+" in text or text.endswith(";"):
                        current = None
    if units is None:
        raise NetlistError(f"{path} gives no DEF units")
    return places, pins, units


def report_layout(def_path, low, high, loads, low_net, high_net):
    """Check the DEF's nets against the netlist and give the place of each moved pin against the tie-high cell."""
    say(f"reading {def_path}")
    names = {low.name, high.name} | {instance.name for instance, _ in loads}
    plain = {net.lstrip("\\"): net for net in (low_net, high_net)}
    places, pins, units = read_def_places(def_path, names, set(plain))
    for net, expected in ((low_net, {(low.name, "L")} | {(i.name, p) for i, p in loads}), (high_net, None)):
        found = pins.get(net.lstrip("\\"))
        if found is None:
            raise NetlistError(f"{def_path} has no net {net}")
        if expected is not None and set(found) != expected:
            raise NetlistError(f"{def_path} puts {sorted(found)} on {net}, the netlist {sorted(expected)}")
    missing = sorted(names - set(places))
    if missing:
        raise NetlistError(f"{def_path} places no {', '.join(missing)}")

    def micrometres(name):
        x, y = places[name]
        return x / units, y / units

    hx, hy = micrometres(high.name)
    lx, ly = micrometres(low.name)
    say(f"  {low.name} at ({lx:.3f}, {ly:.3f}) um, {high.name} at ({hx:.3f}, {hy:.3f}) um")
    for instance, pin in loads:
        x, y = micrometres(instance.name)
        say(f"  {instance.name}/{pin} at ({x:.3f}, {y:.3f}) um, {abs(x - hx) + abs(y - hy):.1f} um from {high.name}")


def main():
    global WRAPPER
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the layout's Verilog netlist")
    parser.add_argument("--bit", type=int, default=0, help="revision bit to set, 0 to 3")
    parser.add_argument("--wrapper", default=WRAPPER,
                        help="hierarchical name of the metal revision wrapper in the flattened netlist")
    parser.add_argument("--out", required=True, help="the stepped copy")
    parser.add_argument("--def", dest="def_path", help="the layout's DEF, to check its nets and give the places")
    args = parser.parse_args()

    # Leave no copy behind from an earlier step
    WRAPPER = args.wrapper
    if os.path.exists(args.out):
        os.remove(args.out)
    partial = None
    try:
        if not 0 <= args.bit < BITS:
            raise NetlistError(f"bit {args.bit} is not a revision bit (0 to {BITS - 1})")

        # Read the netlist and find the ties
        say(f"revision step: bit {args.bit} of {args.netlist}")
        netlist = gate_netlist.Netlist(args.netlist)
        say(f"  {len(netlist.instances)} instances")
        low, high = find_ties(netlist, args.bit)
        low_net, high_net = low.pins["L"], high.pins["H"]

        # Find the loads of the bit's tie-low net
        loads = find_loads(netlist, low_net, low)
        say(f"  {len(loads)} load{'s' if len(loads) > 1 else ''} on {low_net}, the tie-low net of bit {args.bit}")
        if args.def_path:
            report_layout(args.def_path, low, high, loads, low_net, high_net)

        # Move them to the tie-high net and check the copy
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        partial = write_copy(netlist, loads, low_net, high_net, args.out)
        moved = {(instance.name, pin) for instance, pin in loads}
        compare(netlist, gate_netlist.Netlist(partial), moved, high_net)
        os.replace(partial, args.out)
        partial = None
        for instance, pin in sorted(loads, key=lambda load: load[0].name):
            say(f"moved {instance.name}/{pin} ({instance.master}) from {low_net} to {high_net}")
        say(f"revision step: {args.out} differs from {args.netlist} in the {len(loads)} moved "
            f"connection{'s' if len(loads) > 1 else ''} alone")
        return 0
    except (OSError, NetlistError) as error:
        say(f"revision step: FAIL {error}")
        return 1
    finally:
        if partial and os.path.exists(partial):
            os.remove(partial)


if __name__ == "__main__":
    sys.exit(main())
