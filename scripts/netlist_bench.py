#!/usr/bin/env python3
"""Testbench run on a layout netlist"""
import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402
from gate_netlist import NetlistError, say  # noqa: E402

TIME_LIMIT_S = 3600


def judge(lines, code, expect, failure):
    """Return the faults of a run against what was expected of it, empty when it met that."""
    verdicts = [line for line in lines if line.startswith(("BENCH PASS", "BENCH FAIL"))]
    errors = [line for line in lines if re.match(r"^\[\d+\] ERROR ", line)]
    if len(verdicts) != 1:
        return [f"{len(verdicts)} verdict lines, so the bench did not run to its end"]
    if expect == "pass":
        faults = [f"error: {line}" for line in errors[:5]]
        if code != 0:
            faults.append(f"simulator exit code {code}")
        if verdicts[0] != "BENCH PASS":
            faults.append(verdicts[0])
        return faults

    # A run that must fail fails on the named check alone
    # Any other error, or no error at all, means that the run does not show what it was meant to.
    if not verdicts[0].startswith("BENCH FAIL"):
        return [f"{verdicts[0]}, where the run had to fail on /{failure}/"]
    expected = [line for line in errors if re.search(failure, line)]
    others = [line for line in errors if not re.search(failure, line)]
    faults = [f"other error: {line}" for line in others[:5]]
    if not expected:
        faults.append(f"no error matches /{failure}/")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--bench", required=True, help="the testbench source")
    parser.add_argument("--top", default="tb_render_engine")
    parser.add_argument("--build", required=True)
    parser.add_argument("--expect", choices=("pass", "fail"), default="pass")
    parser.add_argument("--failure", help="an error that a run expected to fail must show, a regular expression")
    parser.add_argument("--label", default="run")
    parser.add_argument("--results", help="a file to which the result line is added")
    parser.add_argument("plusargs", nargs="*")
    args = parser.parse_args()
    if args.expect == "fail" and not args.failure:
        parser.error("--expect fail needs --failure")

    try:
        for path in (args.netlist, args.bench):
            if not os.path.isfile(path):
                raise NetlistError(f"{path} is missing")
        os.makedirs(args.build, exist_ok=True)

        # Write the cell models and file list
        say(f"{args.label}: {args.netlist} {' '.join(args.plusargs)}, expected to {args.expect}")
        netlist = gate_netlist.Netlist(args.netlist)
        models = os.path.join(args.build, "cells.v")
        count = gate_netlist.write_cell_wrappers(netlist.masters(), models)
        say(f"  {len(netlist.instances)} instances, {count} cell models in {models}")
        file_list = os.path.join(args.build, "files.f")
        gate_netlist.write_file_list(file_list, args.netlist, models, args.bench)

        # Run the bench and judge it
        started = time.time()
        log = os.path.join(args.build, "sim.log")
        code, lines = gate_netlist.simulate(args.build, args.top, file_list, args.plusargs, log, TIME_LIMIT_S)
        seconds = time.time() - started
        faults = judge(lines, code, args.expect, args.failure)
    except NetlistError as error:
        faults, seconds, log = [str(error)], 0.0, "-"
    for fault in faults:
        say(f"  {fault}")
    outcome = "failed as expected" if args.expect == "fail" else "passed"
    status = f"FAIL {args.label}" if faults else f"pass {args.label}: {outcome}"
    summary = f"{status} in {seconds:.0f} s ({args.netlist} {' '.join(args.plusargs)}, log {log})"
    say(summary)
    if args.results:
        with open(args.results, "a") as handle:
            handle.write(summary + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
