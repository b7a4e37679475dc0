#!/usr/bin/env python3
"""Power over a window of the sustained run"""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import threading
import time
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402
from gate_netlist import NetlistError, say  # noqa: E402

ROOT = gate_netlist.ROOT
WORKLOAD = "+test=sustained"
TILE_DONE = re.compile(r"^\[(\d+)\] tile (\d+) done ")
FIGURE = re.compile(r"^FIGURE (\w+) (\S+)$")
NUMBER = r"(-?[0-9.]+(?:[eE][-+]?[0-9]+)?)"
POWER_ROW = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+" + r"\s+".join([NUMBER] * 4) + r"(?:\s+\S+%)?$")
POWER_OTHER = re.compile(r"^(Group\s+Internal\s+Switching\s+Leakage\s+Total|Power\s+Power\s+Power\s+Power.*|-+|[0-9.]+%.*)$")
ANNOTATION_ROW = re.compile(r"^(\w+)\s+(\d+)$")
ANNOTATED_SHARE = 0.95
TIME_LIMIT_S = 2 * 3600


def fail(message):
    say(f"power window: FAIL {message}")
    sys.exit(1)


def load_json(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        return json.load(handle)


def design_bench(path):
    design = load_json(os.path.join(ROOT, path))
    bench = design["bench"]
    entries = [entry for entry in bench["plusargs"] if WORKLOAD in entry.split()]
    if len(entries) != 1:
        fail(f"{path} has {len(entries)} bench entries with {WORKLOAD}")
    period_ns = design["clocks"][0]["period_ns"]
    plusargs = entries[0].split() + [f"+period_ns={period_ns}"]
    return design, bench, plusargs, period_ns


def run_logged(command, log_path, timeout):
    """Run a command, echo its progress lines as they come and keep every line in a log."""
    say("  " + " ".join(command[:4]) + " ...")
    started = time.time()
    process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    timer = threading.Timer(timeout, process.kill)
    timer.start()
    lines = []
    with open(log_path, "w") as log:
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if TILE_DONE.match(line) or FIGURE.match(line.strip()) or re.search(r"ERROR|Error|BENCH|gate_activity", line):
                say("    " + line.rstrip())
    code = process.wait()
    timer.cancel()
    elapsed = time.time() - started
    if elapsed >= timeout:
        fail(f"{command[1]} passed its time limit of {timeout} s")
    say(f"  exit code {code} after {elapsed:.0f} s, log {log_path}")
    return code, lines


def tile_cycles(lines):
    cycles = {}
    for line in lines:
        match = TILE_DONE.match(line)
        if match:
            cycles[int(match.group(2))] = int(match.group(1))
    return cycles


def figures_of(lines):
    figures = {}
    for line in lines:
        match = FIGURE.match(line.strip())
        if match:
            figures[match.group(1)] = float(match.group(2))
    return figures


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# The bench's clock rises first at half a period, and its cycle count reads k at the (k + 1)th
# rising edge, so a tile printed at cycle k completed at (k + 0.5) periods.
def edge_ps(cycle, period_ns):
    return round((cycle + 0.5) * period_ns * 1000.0)


def signoff_window(folder, layout=None):
    """Read sign-off's power and check that it was taken over the bench's steady window."""
    report = load_json(os.path.join(folder, "report.json"))

    # Check that sign-off read the same layout, by the checksum of its DEF
    if layout is not None:
        digests = {path: digest for path, digest in report.get("inputs", {}).items() if path.endswith(".def")}
        if sha256(layout) not in digests.values():
            fail(f"sign-off read {', '.join(sorted(digests)) or 'no DEF'}, and none is {layout}")
    figures = report.get("figures", {})
    for key in ("power_mw", "workload_ns"):
        if key not in figures:
            fail(f"{folder}/report.json gives no {key}")
    check = report.get("checks", {}).get("power", {})
    if check.get("status") != "pass":
        fail(f"{folder}/report.json holds no passed power check")

    # Read the window that the bench printed in sign-off's own run of the workload
    log = os.path.join(folder, "activity", "run.log")
    if not os.path.isfile(log):
        fail(f"{log} is missing")
    with open(log) as handle:
        bench = figures_of(handle.read().splitlines())
    for key in ("steady_from_ns", "steady_to_ns"):
        if key not in bench:
            fail(f"{log} gives no FIGURE {key}")
    steady = bench["steady_to_ns"] - bench["steady_from_ns"]
    span = figures["workload_ns"]
    say(f"power window: sign-off's power {figures['power_mw']:.3f} mW over {span:.0f} ns")
    if steady <= 0.0 or abs(span - steady) > 1.0:
        fail(f"sign-off's power covers {span:.0f} ns of the run, not the bench's steady window of {steady:.0f} ns")
    return {"power_mw": figures["power_mw"], "workload_ns": span, "steady_from_ns": bench["steady_from_ns"],
            "steady_to_ns": bench["steady_to_ns"]}


def check_signoff(arguments):
    window = signoff_window(arguments.signoff, arguments.layout)
    say(f"power window: sign-off measured the steady window, {window['steady_from_ns']:.0f} to "
        f"{window['steady_to_ns']:.0f} ns")
    return 0


def activity(arguments):
    build = os.path.abspath(arguments.build)
    os.makedirs(build, exist_ok=True)
    for name in ("window.json", "window.tcl"):
        if os.path.exists(os.path.join(build, name)):
            os.remove(os.path.join(build, name))
    design, bench, plusargs, period_ns = design_bench(arguments.design)
    if not os.path.isfile(arguments.netlist):
        fail(f"netlist {arguments.netlist} is missing")

    # Run the workload on the RTL for the completion cycle of each tile
    say(f"power window: RTL run {' '.join(plusargs)}")
    sources = design["files"] + sorted(os.path.relpath(path, ROOT) for path in gate_netlist.project_models())
    sources += bench["files"]
    command = ["sh", "tools/simulate.sh", os.path.join(build, "rtl"), bench["top"], "1"] + sources + plusargs
    code, lines = run_logged(command, os.path.join(build, "rtl.log"), TIME_LIMIT_S)
    if code != 0 or not lines or lines[-1].strip() != "BENCH PASS":
        fail(f"the RTL run did not end with BENCH PASS, see {build}/rtl.log")
    cycles = tile_cycles(lines)
    figures = figures_of(lines)
    say(f"  {len(cycles)} tiles done at cycles {', '.join(str(cycles[tile]) for tile in sorted(cycles))}")

    # Check the cycle to time rule against the bench's own window figures
    first, last = min(cycles), max(cycles)
    for name, tile in (("steady_from_ns", first), ("steady_to_ns", last)):
        if name not in figures:
            fail(f"the RTL run printed no FIGURE {name}")
        if abs(edge_ps(cycles[tile], period_ns) / 1000.0 - figures[name]) > period_ns:
            fail(f"tile {tile} done at cycle {cycles[tile]} does not match FIGURE {name} {figures[name]:.0f}")
    say(f"  bench window {figures['steady_from_ns']:.0f} to {figures['steady_to_ns']:.0f} ns matches "
        f"tiles {first} and {last}")

    # Choose the window
    for tile in (arguments.from_tile, arguments.to_tile):
        if tile not in cycles:
            fail(f"the RTL run completed no tile {tile}")
    if arguments.to_tile <= arguments.from_tile:
        fail("the window must end at a later tile than it starts")
    from_ps = edge_ps(cycles[arguments.from_tile], period_ns)
    to_ps = edge_ps(cycles[arguments.to_tile], period_ns)
    say(f"power window: tiles {arguments.from_tile} to {arguments.to_tile}, {from_ps / 1000.0:.1f} to "
        f"{to_ps / 1000.0:.1f} ns, {cycles[arguments.to_tile] - cycles[arguments.from_tile]} cycles")

    # Write the cell models and file list of the netlist
    say(f"power window: reading {arguments.netlist}")
    netlist = gate_netlist.Netlist(arguments.netlist)
    say(f"  {len(netlist.instances)} instances")
    models = os.path.join(build, "cells.v")
    count = gate_netlist.write_cell_wrappers(netlist.masters(), models)
    say(f"  {count} cell models in {models}")
    # The bench is the last of its files, after any cell models that it needs
    file_list = os.path.join(build, "gate.f")
    gate_netlist.write_file_list(file_list, arguments.netlist, models, os.path.join(ROOT, bench["files"][-1]))

    # Run the netlist to the end of the window, counting toggles inside it
    saif = os.path.join(build, "window.saif")
    scope = bench["top"] + ".dut"
    say(f"power window: netlist run, toggles of {scope}")
    command = ["sh", "tools/gate_activity.sh", os.path.join(build, "gate"), bench["top"], file_list, scope,
               str(from_ps), str(to_ps), saif] + plusargs
    code, gate_lines = run_logged(command, os.path.join(build, "gate.log"), TIME_LIMIT_S)
    if code != 0:
        fail(f"the netlist run ended with exit code {code}, see {build}/gate.log")
    errors = [line for line in gate_lines if "ERROR" in line or "BENCH FAIL" in line]
    if errors:
        fail(f"the netlist run reported {len(errors)} errors, the first: {errors[0]}")
    gate_cycles = tile_cycles(gate_lines)
    for tile in range(arguments.to_tile + 1):
        if gate_cycles.get(tile) != cycles[tile]:
            fail(f"tile {tile} done at cycle {gate_cycles.get(tile)} in the netlist run, {cycles[tile]} in the RTL run")
    say(f"  tiles 0 to {arguments.to_tile} done at the RTL run's cycles")

    # Check that the activity covers the window
    if not os.path.isfile(saif):
        fail(f"the netlist run wrote no activity file {saif}")
    with open(saif) as handle:
        head = handle.read(4096)
    unit = re.search(r"\(TIMESCALE\s+1\s+ps\)", head)
    duration = re.search(r"\(DURATION\s+(\d+)\)", head)
    if not unit or not duration:
        fail(f"{saif} gives no duration in ps")
    if int(duration.group(1)) != to_ps - from_ps:
        fail(f"{saif} lasts {duration.group(1)} ps, the window {to_ps - from_ps} ps")
    say(f"  {saif}: {int(duration.group(1)) / 1000.0:.1f} ns")

    # Write the window for the power step and for the comparison
    window = {"from_tile": arguments.from_tile, "to_tile": arguments.to_tile,
              "from_cycle": cycles[arguments.from_tile], "to_cycle": cycles[arguments.to_tile],
              "from_ns": from_ps / 1000.0, "to_ns": to_ps / 1000.0, "saif": saif, "scope": scope.replace(".", "/"),
              "netlist": os.path.abspath(arguments.netlist), "netlist_sha256": sha256(arguments.netlist),
              "steady_from_ns": figures["steady_from_ns"], "steady_to_ns": figures["steady_to_ns"]}
    with open(os.path.join(build, "window.tcl"), "w") as handle:
        handle.write(f"set window_saif {{{saif}}}\nset window_scope {{{window['scope']}}}\n")
    with open(os.path.join(build, "window.json"), "w") as handle:
        json.dump(window, handle, indent=2)
    say(f"power window: activity of tiles {arguments.from_tile} to {arguments.to_tile} in {saif}")
    return 0


def read_power(path):
    """Read report_power's table, and fail on any line that is not part of it."""
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    groups = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            match = POWER_ROW.match(text)
            if match:
                groups[match.group(1)] = float(match.group(5)) * 1e3
                continue
            if not POWER_OTHER.match(text):
                fail(f"{path} line {number} is not understood: {text!r}")
    if "Total" not in groups:
        fail(f"{path} has no Total row")
    return groups


def read_annotation(path):
    """Read report_activity_annotation's counts by source, and fail on any other line."""
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    sources = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or re.fullmatch(r"-+", text):
                continue
            match = ANNOTATION_ROW.match(text)
            if not match:
                fail(f"{path} line {number} is not understood: {text!r}")
            sources[match.group(1)] = int(match.group(2))
    if not sources:
        fail(f"{path} gives no pin counts")
    return sources


def compare(arguments):
    build = os.path.abspath(arguments.build)
    window = load_json(os.path.join(build, "window.json"))
    if not os.path.isfile(window["netlist"]) or sha256(window["netlist"]) != window["netlist_sha256"]:
        fail(f"{window['netlist']} changed after its window was simulated: run the target again from a clean "
             f"{build}")

    # Add the specified macro power, which the stripped macro Liberty leaves out
    with open(os.path.join(ROOT, arguments.limits), "rb") as handle:
        limits = tomllib.load(handle)
    macro_mw = limits["power"]["macro_mw"]
    netlist = gate_netlist.Netlist(window["netlist"])
    macros = {}
    for instance in netlist.instances.values():
        if instance.master in macro_mw:
            macros[instance.master] = macros.get(instance.master, 0) + 1
    if not macros:
        fail(f"no macro of {', '.join(macro_mw)} in {window['netlist']}")
    specified = sum(macro_mw[name] * count for name, count in macros.items())

    # Check that the activity file named the pins
    sources = read_annotation(os.path.join(build, "annotation.txt"))
    pins = sum(sources.values())
    unannotated = sources.get("unannotated", pins)
    if unannotated > (1.0 - ANNOTATED_SHARE) * pins:
        fail(f"{unannotated} of {pins} pins have no activity of their own")
    say(f"power window: {pins - unannotated} of {pins} pins take their activity from the window")

    # Read the own measurement
    groups = read_power(os.path.join(build, "power.txt"))
    own = groups["Total"] + specified
    say(f"power window: tiles {window['from_tile']} to {window['to_tile']} "
        f"({window['from_ns']:.1f} to {window['to_ns']:.1f} ns)")
    for name, value in groups.items():
        if name != "Total":
            say(f"  {name:<22} {value:8.3f} mW")
    counted = ", ".join(f"{count} {name}" for name, count in sorted(macros.items()))
    say(f"  {'macros, as specified':<22} {specified:8.3f} mW ({counted})")
    say(f"  {'total':<22} {own:8.3f} mW")

    # Compare with sign-off's figure, which must cover the window that this run's bench printed
    reference = signoff_window(arguments.signoff, arguments.layout)
    for key in ("steady_from_ns", "steady_to_ns"):
        if abs(reference[key] - window[key]) > 1.0:
            fail(f"sign-off's {key} is {reference[key]:.0f}, this run's {window[key]:.0f}")
    difference = (own - reference["power_mw"]) / reference["power_mw"]
    status = "PASS" if abs(difference) <= arguments.tolerance else "FAIL"
    summary = (f"{status} power window: {own:.3f} mW over tiles {window['from_tile']} to {window['to_tile']}, "
               f"sign-off {reference['power_mw']:.3f} mW, difference {100.0 * difference:+.2f}% "
               f"(at most {100.0 * arguments.tolerance:.1f}%)")
    with open(os.path.join(build, "summary.txt"), "w") as handle:
        handle.write(summary + "\n")
    say(summary)
    return 0 if status == "PASS" else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("signoff", help="check that a sign-off folder measured the steady window")
    step.add_argument("--signoff", required=True)
    step.add_argument("--layout", required=True, help="the DEF of the netlist's layout")
    step = steps.add_parser("activity", help="simulate the netlist and write the window's SAIF")
    step.add_argument("--netlist", required=True)
    step.add_argument("--build", required=True)
    step.add_argument("--design", default="design.json")
    step.add_argument("--from-tile", type=int, default=2)
    step.add_argument("--to-tile", type=int, default=5)
    step = steps.add_parser("compare", help="compare the window's power with sign-off's")
    step.add_argument("--build", required=True)
    step.add_argument("--signoff", required=True)
    step.add_argument("--layout", required=True, help="the DEF of the netlist's layout")
    step.add_argument("--limits", default="signoff/render_engine.limits.toml")
    step.add_argument("--tolerance", type=float, default=0.03)
    arguments = parser.parse_args()
    try:
        if arguments.step == "signoff":
            return check_signoff(arguments)
        if arguments.step == "activity":
            return activity(arguments)
        return compare(arguments)
    except (OSError, KeyError, ValueError, NetlistError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        fail(f"{type(error).__name__}: {error}")


if __name__ == "__main__":
    sys.exit(main())
