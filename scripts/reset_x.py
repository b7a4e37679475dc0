#!/usr/bin/env python3
"""Reset of the render engine netlist from unknown state."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402
from gate_netlist import NetlistError, say  # noqa: E402
from scan_shift import write_design_top  # noqa: E402

TESTBENCH = os.path.join(gate_netlist.ROOT, "tests", "reset", "reset_x_tb.sv")
PORTS = ("tile_in_ready", "image_out_valid", "ahb_readyout", "ahb_resp", "scan_out")
BROKEN_OUTPUT = "ahb_readyout"
TIME_LIMIT_S = 300


def run(netlist_path, build_dir):
    """Simulate both resets from unknown state; return a list of faults, empty on a pass."""
    os.makedirs(build_dir, exist_ok=True)

    # Read the netlist
    say(f"reading {netlist_path}")
    netlist = gate_netlist.Netlist(netlist_path)
    say(f"  {len(netlist.instances)} instances")
    for port in PORTS:
        if not re.search(rf"^\s*output\s+(\[[^\]]*\]\s*)?{port}\s*;", netlist.text, re.M):
            return [f"output {port} is missing from {netlist_path}"]

    # Write the cell models and file list
    models = os.path.join(build_dir, "cells.v")
    count = gate_netlist.write_cell_wrappers(netlist.masters(), models)
    say(f"  {count} cell models in {models}")
    file_list = os.path.join(build_dir, "files.f")
    gate_netlist.write_file_list(file_list, netlist_path, models, TESTBENCH)
    write_design_top(netlist, os.path.join(build_dir, "design_top.svh"))
    with open(file_list, "a") as handle:
        handle.write(f"+incdir+{os.path.abspath(build_dir)}\n")

    # Reset and watch
    say("simulating both resets")
    log = os.path.join(build_dir, "sim.log")
    code, lines = gate_netlist.simulate(build_dir, "reset_x_tb", file_list, [], log, TIME_LIMIT_S)
    faults = [line for line in lines if line.startswith("check at")]
    reads = [line for line in lines if line.startswith("read ")]
    if code != 0:
        faults.append(f"simulator exit code {code}, see {log}")
    if len(reads) != 2:
        faults.append(f"{len(reads)} register reads in {log}, 2 expected")
    if "RESET PASS" not in lines:
        faults.append(f"no pass line in {log}")
    return faults


def remove_reset(netlist_path, out_path):
    """Copy the netlist with the register behind an output made to hold its state, reset or not."""
    netlist = gate_netlist.Netlist(netlist_path)
    drivers = netlist.drivers()

    # Trace the output back through inverters and buffers to its register
    net = BROKEN_OUTPUT
    for _ in range(8):
        net = netlist.assigns.get(net, net)
        if net not in drivers:
            raise NetlistError(f"{net} has no driver in {netlist_path}")
        instance, pin = drivers[net]
        if gate_netlist.FLOP.match(instance.master):
            break
        if not re.match(r"^(INV|BUF)", instance.master):
            raise NetlistError(f"{BROKEN_OUTPUT} is driven through {instance.master}, not from a register")
        net = instance.pins["A"]
    else:
        raise NetlistError(f"no register found behind {BROKEN_OUTPUT}")
    if pin != "QN":
        raise NetlistError(f"register {instance.name} drives {BROKEN_OUTPUT} from {pin}")

    # Feed the register its own state through an inverter in place of its next state
    statement = netlist.text[instance.start:instance.end]
    held = re.sub(r"\.D\(\s*[^()]*?\s*\)", ".D(reset_removed_state)", statement)
    if held == statement:
        raise NetlistError(f"no data input found on {instance.name}")
    inverter = (f"\n wire reset_removed_state;\n INVx1_ASAP7_75t_L reset_removed_hold (.A({instance.pins['QN']}),"
                f" .Y(reset_removed_state));")
    with open(out_path, "w") as handle:
        handle.write(netlist.text[:instance.start] + held + inverter + netlist.text[instance.end:])
    return instance.name


def unknown_scan_outputs(lines, chains_path):
    """Name the last flop of every chain whose scan output was ever unknown."""
    unknown = set()
    for line in lines:
        found = re.search(r"scan_out ([01xz]{8})", line)
        if found:
            bits = found.group(1)[::-1]
            unknown.update(index for index, bit in enumerate(bits) if bit in "xz")
    if not unknown or not os.path.isfile(chains_path):
        return []
    tails = {}
    chain = None
    with open(chains_path) as handle:
        for line in handle:
            header = re.match(r"chain (\d+) ", line)
            if header:
                chain = int(header.group(1))
            elif chain is not None:
                tails[chain] = line.strip()
    return [f"scan_out[{index}] unknown, chain {index} ends on {tails.get(index, 'an unlisted flop')}"
            for index in sorted(unknown)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default="build/flow/final.v")
    parser.add_argument("--chains", default="build/flow/scan_chains.txt",
                        help="chain listing, to name the flop behind an unknown scan output")
    parser.add_argument("--build", default="build/dft/reset")
    parser.add_argument("--self-test", action="store_true",
                        help="also run a netlist with one output register's reset removed, which must fail")
    args = parser.parse_args()

    try:
        # Check the netlist as given
        say(f"== reset from unknown state of {args.netlist}")
        faults = run(args.netlist, args.build)
        if faults:
            with open(os.path.join(args.build, "sim.log")) as handle:
                faults += unknown_scan_outputs(handle.read().splitlines(), args.chains)
        for fault in faults[:20] + faults[-8:] if len(faults) > 28 else faults:
            say(f"  {fault}")
        passed = not faults
        say(f"{'pass' if passed else 'FAIL'} reset from unknown state of {args.netlist}")

        # Remove the reset of the register behind one output
        if args.self_test:
            bad_dir = os.path.join(args.build, "no_reset")
            os.makedirs(bad_dir, exist_ok=True)
            bad_netlist = os.path.join(bad_dir, "no_reset.v")
            register = remove_reset(args.netlist, bad_netlist)
            say(f"== reset with {register} holding its state")
            faults = run(bad_netlist, bad_dir)
            for fault in faults[:5]:
                say(f"  {fault}")
            os.remove(bad_netlist)
            if any(BROKEN_OUTPUT in fault for fault in faults):
                say(f"pass: the netlist without that reset failed with {len(faults)} faults")
            else:
                say(f"FAIL: the simulation did not see {BROKEN_OUTPUT} unknown without its reset")
                passed = False

        if not passed:
            gate_netlist.fail("reset simulation")
        say("RESET SIMULATION PASS" + (", self-test included" if args.self_test else ""))
    except NetlistError as error:
        gate_netlist.fail(str(error))


if __name__ == "__main__":
    main()
