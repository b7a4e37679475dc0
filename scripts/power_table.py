#!/usr/bin/env python3
"""Power tables"""

import argparse
import json
import os
import re
import sys
import tomllib

CLOCK_PORTS = ("clk", "hclk")
REGISTER_CELL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
GATE_CELL = re.compile(r"^ICG")
PASS_CELL = re.compile(r"^(BUF|INV|HB)")
WRAPPER = "u_render_engine."
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\);\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")

UNITS = [
    (r"^g_lane\[(\d)\]\.u_lane\.u_fft\.", "lane {0}, FFT"),
    (r"^g_lane\[(\d)\]\.u_lane\.u_corner_turn\.", "lane {0}, corner turn"),
    (r"^g_lane\[(\d)\]\.u_lane\.u_kernel_multiplier\.", "lane {0}, kernel multiplier"),
    (r"^g_lane\[(\d)\]\.", "lane {0}, control"),
    (r"^u_tile_buffer\.", "tile buffer"),
    (r"^u_mask_spectrum\.", "mask spectrum"),
    (r"^u_detect_accumulate\.", "detect and accumulate"),
    (r"^u_output_stage\.", "output stage"),
    (r"^u_sequencer\.", "sequencer"),
    (r"^u_ahb_registers\.", "register interface"),
    (r"^(clkbuf|clkload)", "clock tree buffers"),
    (r"^spare_", "spare cells"),
    (r"^(hold|rebuffer|split|input|output|wire|max_length|place|repair)\d*", "buffers added in layout"),
]


def fail(message):
    print("power table: FAIL " + message)
    sys.exit(1)


def unit_of(name):
    for pattern, label in UNITS:
        match = re.match(pattern, name.removeprefix(WRAPPER))
        if match:
            return label.format(*match.groups())
    return "logic without a unit name"


def gate_group(name):
    group = re.sub(r"\.u_cell$", "", name)
    group = re.sub(r"\[\d+\]", "[*]", group)
    return group


# Read the per-instance power of sign-off's power check
def read_instances(path):
    power = {}
    cells = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail("unexpected header in %s" % path)
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail("line %d of %s has %d fields" % (number, path, len(fields)))
            cells[fields[0]] = fields[1]
            power[fields[0]] = [float(value) for value in fields[2:]]
    return cells, power


# Read the toggle rates that the power was computed with
def read_activity(path):
    rates = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for line in handle:
            if not line.startswith("set "):
                continue
            match = pattern.match(line.strip())
            if not match:
                fail("unparsed activity line: %s" % line.strip()[:80])
            rates[match.group(1).replace("\\", "")] = float(match.group(2))
    if not rates:
        fail("no activity in %s" % path)
    return rates


# Read the flat netlist into instances and their connections
def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:text.rindex("endmodule")]
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "wire", "assign", "inout"):
            continue
        match = INSTANCE.match(statement + ";")
        if not match:
            fail("unparsed netlist statement: %s" % statement[:80])
        cell, name, pins = match.groups()
        name = name.lstrip("\\")
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            connections[pin] = net.strip()
        instances[name] = (cell, connections)
    return instances


# Trace each clock through buffers, inverters and gates to its sinks
def trace_clocks(instances):
    loads = {}
    for name, (cell, connections) in instances.items():
        for pin, net in connections.items():
            if pin in ("A", "CLK", "clk"):
                loads.setdefault(net, []).append((name, pin))
    clock_cells = set()
    gate_loads = {}
    root_loads = {}

    def sinks(net, owner, seen):
        for name, pin in loads.get(net, []):
            if name in seen:
                continue
            cell, connections = instances[name]
            if GATE_CELL.match(cell) and pin == "CLK":
                clock_cells.add(name)
                seen.add(name)
                gate_loads[name] = []
                sinks(connections["GCLK"], name, seen)
            elif PASS_CELL.match(cell) and pin == "A":
                clock_cells.add(name)
                seen.add(name)
                sinks(connections["Y"], owner, seen)
            elif REGISTER_CELL.match(cell) and pin == "CLK" or pin == "clk":
                target = gate_loads[owner] if owner in gate_loads else root_loads.setdefault(owner, [])
                target.append(name)

    for port in CLOCK_PORTS:
        sinks(port, port, set())
    return clock_cells, gate_loads, root_loads


# Read the figures that the bench printed in the workload's run
def read_bench_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^FIGURE (\w+) (\S+)$", line.strip())
            if match:
                figures[match.group(1)] = float(match.group(2))
    return figures


# Tell a whole-run measurement from one over the bench's steady window
# A window gives the energy of one tile, the power times the tile period. A whole run averages in
# the kernel load, when the datapath is idle, so it gives none.
def measured_span(name, figures, bench, period_ns):
    for key in ("tile_cycles", "steady_from_ns", "steady_to_ns"):
        if key not in bench:
            fail("%s: the workload's run printed no FIGURE %s" % (name, key))
    length = figures["workload_ns"]
    start = bench["steady_from_ns"]
    end = bench["steady_to_ns"]
    if abs(length - (end - start)) <= period_ns:
        label = "steady window"
        text = "%s to %s ns" % (format(int(round(start)), ","), format(int(round(end)), ","))
        energy = figures["power_mw"] * bench["tile_cycles"] * period_ns / 1000.0
    elif length > end:
        label = "whole run"
        text = "0 to %s ns" % format(int(round(length)), ",")
        energy = None
    else:
        fail("%s: the power covers %.0f ns, neither the whole run nor the steady window" % (name, length))
    print("power table: %s: %s, %s, %.3f mW" % (name, label, text, figures["power_mw"]))
    return {"label": label, "text": text, "energy": energy}


def gather(name, folder, macro_power, period_ns):
    report = json.load(open(os.path.join(folder, "report.json")))
    figures = report["figures"]
    for key in ("power_mw", "sequential_power_mw", "clock_power_mw", "combinational_power_mw",
                "macro_power_mw", "leakage_power_mw", "workload_ns"):
        if key not in figures:
            fail("%s: report.json gives no %s" % (name, key))
    bench = read_bench_figures(os.path.join(folder, "activity", "run.log"))
    span = measured_span(name, figures, bench, period_ns)
    cells, power = read_instances(os.path.join(folder, "power", "instances.tsv"))
    rates = read_activity(os.path.join(folder, "activity", "activity.tcl"))
    instances = read_netlist(os.path.join(folder, "layout", "final.v"))
    clock_cells, gate_loads, root_loads = trace_clocks(instances)
    print("power table: %s: %d instances, %d clock cells, %d gates" %
          (name, len(power), len(clock_cells), len(gate_loads)))

    # Sum each unit by kind of cell
    units = {}
    for instance, values in power.items():
        cell = cells[instance]
        row = units.setdefault(unit_of(instance), {"registers": 0.0, "clock": 0.0, "logic": 0.0, "macros": 0.0})
        if cell in macro_power:
            row["macros"] += macro_power[cell] + values[3] * 1e3
        elif instance in clock_cells:
            row["clock"] += values[3] * 1e3
        elif REGISTER_CELL.match(cell):
            row["registers"] += values[3] * 1e3
        else:
            row["logic"] += values[3] * 1e3
    spare_leakage = sum(values[2] for instance, values in power.items() if unit_of(instance) == "spare cells") * 1e3
    total = sum(sum(row.values()) for row in units.values())
    if abs(total - figures["power_mw"]) > 0.005 * figures["power_mw"]:
        fail("%s: the instances and macros sum to %.3f mW, the report gives %.3f mW" %
             (name, total, figures["power_mw"]))

    # Count the registers behind each gate and the share of edges it passes
    gates = {}
    for gate, registers in gate_loads.items():
        clock_rate = rates.get(gate + ".CLK")
        gated_rate = rates.get(gate + ".GCLK")
        if clock_rate is None or gated_rate is None:
            fail("%s: no activity on the pins of %s" % (name, gate))
        row = gates.setdefault(gate_group(gate), {"gates": 0, "registers": 0, "macros": 0, "edges": 0.0,
                                                  "weight": 0.0, "power": 0.0})
        flops = [sink for sink in registers if REGISTER_CELL.match(cells.get(sink, ""))]
        row["macros"] += sum(1 for sink in registers if cells.get(sink, "") in macro_power)
        share = gated_rate / clock_rate if clock_rate else 0.0
        row["gates"] += 1
        row["registers"] += len(flops)
        row["edges"] += share * max(len(flops), 1)
        row["weight"] += max(len(flops), 1)
        row["power"] += sum(power[sink][3] for sink in flops) * 1e3
    for clock, registers in root_loads.items():
        flops = [sink for sink in registers if REGISTER_CELL.match(cells.get(sink, ""))]
        row = gates.setdefault("no gate, " + clock, {"gates": 0, "registers": 0, "macros": 0, "edges": 0.0,
                                                     "weight": 0.0, "power": 0.0})
        row["registers"] += len(flops)
        row["edges"] += len(flops)
        row["weight"] += len(flops)
        row["power"] += sum(power[sink][3] for sink in flops) * 1e3
    register_count = sum(1 for cell in cells.values() if REGISTER_CELL.match(cell))
    traced = sum(row["registers"] for row in gates.values())
    if traced != register_count:
        fail("%s: %d registers, of which %d were reached from the clock ports" % (name, register_count, traced))
    return {"figures": figures, "units": units, "gates": gates, "registers": register_count, "span": span,
            "spare_leakage": spare_leakage}


def table(rows, header):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + str(row[0]))
        for value in row[1:]:
            lines.append("     - " + str(value))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="append", required=True, help="NAME=SIGNOFF_FOLDER")
    parser.add_argument("--limits", default="signoff/render_engine.limits.toml")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Read the specified macro power
    limits = tomllib.load(open(arguments.limits, "rb"))
    macro_power = limits["power"]["macro_mw"]
    period_ns = json.load(open(arguments.design))["clocks"][0]["period_ns"]

    # Gather each run
    runs = []
    for item in arguments.run:
        name, _, folder = item.partition("=")
        if not folder or not os.path.isdir(folder):
            fail("no sign-off folder for %s" % item)
        runs.append((name, gather(name, folder, macro_power, period_ns)))
    names = [name for name, _ in runs]

    # Write the groups
    text = [".. Generated by scripts/power_table.py from the sign-off power reports of runs %s." %
            ", ".join(names), ".. Do not edit; run make power-table.", ""]
    groups = [("registers", "sequential_power_mw"), ("clock network", "clock_power_mw"),
              ("combinational logic", "combinational_power_mw"), ("macros, as specified", "macro_power_mw"),
              ("total", "power_mw"), ("leakage, included above", "leakage_power_mw")]
    rows = [["measured over"] + [data["span"]["text"] for _, data in runs]]
    rows += [[label] + ["%.2f" % data["figures"][key] for _, data in runs] for label, key in groups]

    # Add the spare cells' leakage in uW, where a run has spares
    if any("spare cells" in data["units"] for _, data in runs):
        rows.append(["spare cells' leakage, included above, uW"] +
                    ["%.2f" % (data["spare_leakage"] * 1e3) if "spare cells" in data["units"] else ""
                     for _, data in runs])
    rows.append(["energy per tile, nJ"] + ["%.1f" % data["span"]["energy"] if data["span"]["energy"] else ""
                                           for _, data in runs])
    text.append(table(rows, ["group, mW"] + ["run ``%s``, %s" % (name, data["span"]["label"])
                                             for name, data in runs]))

    # Write the units
    labels = []
    for _, data in runs:
        for label in data["units"]:
            if label not in labels:
                labels.append(label)
    labels.sort(key=lambda label: -sum(runs[0][1]["units"].get(label, {"x": 0}).values()))
    rows = []
    for label in labels:
        row = [label]
        for _, data in runs:
            unit = data["units"].get(label, {"registers": 0.0, "clock": 0.0, "logic": 0.0, "macros": 0.0})
            row += ["%.2f" % sum(unit.values()), "%.2f" % unit["registers"]]
        rows.append(row)
    header = ["unit, mW"]
    for name, data in runs:
        header += ["``%s``, %s, all" % (name, data["span"]["label"]),
                   "``%s``, %s, registers" % (name, data["span"]["label"])]
    text.append("")
    text.append(table(rows, header))

    # Write the gates of each run
    for name, data in runs:
        rows = []
        for group, row in sorted(data["gates"].items(), key=lambda item: -item[1]["power"]):
            share = row["edges"] / row["weight"] if row["weight"] else 0.0
            rows.append([group.replace("*", "\\*"), row["gates"] or "", row["registers"], row["macros"] or "",
                         "%.1f%%" % (100.0 * share), "%.3f" % row["power"]])
        text.append("")
        text.append("Clock gates of run ``%s``, %s (%d registers):" % (name, data["span"]["label"], data["registers"]))
        text.append("")
        text.append(table(rows, ["gates", "count", "registers behind", "macros behind", "edges passed",
                                 "register power, mW"]))

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(text))
    print("power table: PASS, %s written for %s" % (arguments.out, ", ".join(names)))


if __name__ == "__main__":
    main()
