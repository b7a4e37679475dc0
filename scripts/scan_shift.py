#!/usr/bin/env python3
"""Scan shift simulation of the render engine netlist."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402
from gate_netlist import NetlistError, say  # noqa: E402

CHAINS = 8
CHAIN_CLOCKS = ["clk"] * 7 + ["hclk"]
HEADER = re.compile(r"^chain (\d+) clock (\w+) length (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\]$")
MEMBER = re.compile(r"^  (\S+)$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_S?[LR]$")
TESTBENCH = os.path.join(gate_netlist.ROOT, "tests", "scan", "scan_shift_tb.sv")
TIME_LIMIT_S = 600


def read_chains(path):
    """Read the chain listing of the stitching step: a header line per chain, then its flops."""
    if not os.path.isfile(path):
        raise NetlistError(f"chain listing {path} is missing")
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            header = HEADER.match(line)
            member = MEMBER.match(line)
            if header:
                index, clock, length, scan_in, scan_out = header.groups()
                if int(index) != len(chains) or int(scan_in) != len(chains) or int(scan_out) != len(chains):
                    raise NetlistError(f"{path}:{number}: chain {index} out of order")
                chains.append({"clock": clock, "length": int(length), "flops": []})
            elif member and chains:
                chains[-1]["flops"].append(member.group(1))
            else:
                raise NetlistError(f"{path}:{number}: unparsed line {line!r}")
    return chains


def check_chains(chains, netlist):
    """Hold the listing to the netlist: eight chains on their clocks, scan flops only, each once."""
    faults = []
    if len(chains) != CHAINS:
        faults.append(f"{len(chains)} chains listed, {CHAINS} expected")
    seen = {}
    for index, chain in enumerate(chains):
        if index < CHAINS and chain["clock"] != CHAIN_CLOCKS[index]:
            faults.append(f"chain {index} is listed on {chain['clock']}, not {CHAIN_CLOCKS[index]}")
        if chain["length"] != len(chain["flops"]):
            faults.append(f"chain {index} has length {chain['length']} but lists {len(chain['flops'])} flops")
        for name in chain["flops"]:
            instance = netlist.instances.get(name)
            if instance is None:
                faults.append(f"chain {index} lists {name}, which the netlist lacks")
            elif not SCAN_FLOP.match(instance.master) or "QN" not in instance.pins:
                faults.append(f"chain {index} lists {name}, a {instance.master}")
            if name in seen:
                faults.append(f"{name} is in chains {seen[name]} and {index}")
            seen[name] = index
    unscanned = sorted(name for name, instance in netlist.instances.items()
                       if gate_netlist.FLOP.match(instance.master) and name not in seen)
    for name in unscanned:
        if not re.search(r"reset_synchronizer", name):
            faults.append(f"flop {name} is in no chain")
    return faults, unscanned


def write_probes(chains, path):
    """Write the testbench's view of every chain flop's output, in listed order."""
    lines = []
    for index, chain in enumerate(chains):
        lines.append(f"wire [{chain['length'] - 1}:0] chain{index}_state;")
        for position, name in enumerate(chain["flops"]):
            lines.append(f"assign chain{index}_state[{position}] = dut.\\{name} .QN;")
    lines.append("")
    lines.append("function automatic int listed_length(int chain);")
    lines.append("  case (chain)")
    for index, chain in enumerate(chains):
        lines.append(f"    {index}: return {chain['length']};")
    lines.append("    default: return 0;")
    lines.append("  endcase")
    lines.append("endfunction")
    lines.append("")
    lines.append("function automatic logic flop_state(int chain, int position);")
    lines.append("  case (chain)")
    for index in range(len(chains)):
        lines.append(f"    {index}: return chain{index}_state[position];")
    lines.append("    default: return 1'bx;")
    lines.append("  endcase")
    lines.append("endfunction")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_design_top(netlist, path):
    """Name the netlist's module for the testbench, which serves both levels."""
    with open(path, "w") as handle:
        handle.write(f"`define DESIGN_TOP {netlist.modules[0]}\n")


def run(netlist_path, chains_path, build_dir):
    """Simulate a shift through every chain; return a list of faults, empty on a pass."""
    os.makedirs(build_dir, exist_ok=True)

    # Read the netlist and chain listing
    say(f"reading {netlist_path}")
    netlist = gate_netlist.Netlist(netlist_path)
    say(f"  {len(netlist.instances)} instances")
    chains = read_chains(chains_path)
    say(f"reading {chains_path}: " + ", ".join(str(chain["length"]) for chain in chains) + " flops")
    faults, unscanned = check_chains(chains, netlist)
    if unscanned:
        say(f"  {len(unscanned)} flops outside the chains: " + ", ".join(unscanned))
    if faults:
        return faults

    # Write the cell wrappers, probes and file list
    wrappers = os.path.join(build_dir, "cells.v")
    count = gate_netlist.write_cell_wrappers(netlist.masters(), wrappers)
    say(f"  {count} cell wrappers in {wrappers}")
    write_probes(chains, os.path.join(build_dir, "scan_probes.svh"))
    write_design_top(netlist, os.path.join(build_dir, "design_top.svh"))
    file_list = os.path.join(build_dir, "files.f")
    gate_netlist.write_file_list(file_list, netlist_path, wrappers, TESTBENCH)
    with open(file_list, "a") as handle:
        handle.write(f"+incdir+{os.path.abspath(build_dir)}\n")

    # Shift
    say("simulating the shift")
    log = os.path.join(build_dir, "sim.log")
    code, lines = gate_netlist.simulate(build_dir, "scan_shift_tb", file_list, [], log, TIME_LIMIT_S)
    faults = []
    for line in lines:
        flop = re.match(r"chain (\d+) flop (\d+) holds", line)
        if flop:
            chain, position = int(flop.group(1)), int(flop.group(2))
            faults.append(f"{line} ({chains[chain]['flops'][position]})")
        elif re.match(r"chain \d+ output", line):
            faults.append(line)
    summaries = [line for line in lines if re.match(r"chain \d+: length", line)]
    if code != 0:
        faults.append(f"simulator exit code {code}, see {log}")
    if len(summaries) != len(chains):
        faults.append(f"{len(summaries)} chain summaries in {log}, {len(chains)} expected")
    if "SCAN PASS" not in lines:
        faults.append(f"no pass line in {log}")
    return faults


def cut_connection(netlist_path, chains_path, out_path):
    """Copy the netlist with the scan input of a flop in the middle of chain 3 left open."""
    netlist = gate_netlist.Netlist(netlist_path)
    flops = read_chains(chains_path)[3]["flops"]
    victim = netlist.instances[flops[len(flops) // 2]]
    statement = netlist.text[victim.start:victim.end]
    cut = re.sub(r"\.SI\(\s*[^()]*?\s*\)", ".SI()", statement)
    if cut == statement:
        raise NetlistError(f"no scan input found on {victim.name}")
    with open(out_path, "w") as handle:
        handle.write(netlist.text[:victim.start] + cut + netlist.text[victim.end:])
    return victim.name


def swap_flops(chains_path, out_path):
    """Copy the chain listing with two flops of chain 5 exchanged."""
    with open(chains_path) as handle:
        lines = handle.readlines()
    headers = [number for number, line in enumerate(lines) if line.startswith("chain ")] + [len(lines)]
    if len(headers) < 7 or headers[6] - headers[5] < 4:
        raise NetlistError(f"{chains_path} has no chain 5 to misorder")
    length = headers[6] - headers[5] - 1
    first = headers[5] + 1 + length // 3
    second = headers[5] + 1 + 2 * length // 3
    lines[first], lines[second] = lines[second], lines[first]
    with open(out_path, "w") as handle:
        handle.writelines(lines)
    return lines[second].strip(), lines[first].strip()


def expect_failure(name, faults, pattern):
    """Report a bad input's run, which passes only if it failed where the fault was put."""
    for fault in faults[:5]:
        say(f"  {fault}")
    if any(re.match(pattern, fault) for fault in faults):
        say(f"pass: the {name} failed with {len(faults)} faults")
        return True
    say(f"FAIL: the {name} was not caught")
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default="build/flow/final.v")
    parser.add_argument("--chains", default="build/flow/scan_chains.txt")
    parser.add_argument("--build", default="build/dft/scan")
    parser.add_argument("--self-test", action="store_true",
                        help="also run a cut chain and a misordered listing, which must fail")
    args = parser.parse_args()

    try:
        # Check the netlist as given
        say(f"== scan shift of {args.netlist}")
        faults = run(args.netlist, args.chains, args.build)
        for fault in faults[:30]:
            say(f"  {fault}")
        passed = not faults
        say(f"{'pass' if passed else 'FAIL'} scan shift of {args.netlist}")

        if args.self_test:
            # Cut one scan connection
            bad_dir = os.path.join(args.build, "cut")
            os.makedirs(bad_dir, exist_ok=True)
            bad_netlist = os.path.join(bad_dir, "cut.v")
            victim = cut_connection(args.netlist, args.chains, bad_netlist)
            say(f"== scan shift with the scan input of {victim} open")
            faults = run(bad_netlist, args.chains, bad_dir)
            os.remove(bad_netlist)
            passed &= expect_failure("cut chain", faults, r"chain 3 ")

            # Exchange two flops in the listing
            bad_dir = os.path.join(args.build, "swap")
            os.makedirs(bad_dir, exist_ok=True)
            bad_chains = os.path.join(bad_dir, "scan_chains.txt")
            first, second = swap_flops(args.chains, bad_chains)
            say(f"== scan shift with {first} and {second} exchanged in the listing")
            faults = run(args.netlist, bad_chains, bad_dir)
            passed &= expect_failure("exchanged listing", faults, r"chain 5 flop ")

        if not passed:
            gate_netlist.fail("scan shift simulation")
        say("SCAN SHIFT PASS" + (", self-test included" if args.self_test else ""))
    except NetlistError as error:
        gate_netlist.fail(str(error))


if __name__ == "__main__":
    main()
