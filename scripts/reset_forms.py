#!/usr/bin/env python3
"""rst_n bound forms"""

import argparse
import os
import sys

RELEASED_LINE = "set_input_delay {*}$core_clock 0 [get_ports rst_n]"
PORT_EDGE_LINE = "set_input_delay -clock clk 0 [get_ports rst_n]"
KEPT_LINES = [
    "set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]",
    "set_false_path -hold -from [get_ports rst_n]",
]

CORNERS = [("slow", "SS"), ("fast", "FF")]
FORMS = [("released", "released"), ("port_edge", "port edge")]
KINDS = ["reset synchronizer", "register async pin", "register data pin", "output port"]

# The launch times in the reports carry one decimal each.
TOLERANCE = 0.15


def port_edge_sdc(source, out):
    with open(source) as handle:
        lines = handle.read().split("\n")

    # Replace the released input delay, which must stand exactly once
    matches = [number for number, line in enumerate(lines) if line.strip() == RELEASED_LINE]
    if len(matches) != 1:
        sys.exit(f"{source}: the line '{RELEASED_LINE}' stands {len(matches)} times, expected once")
    number = matches[0]
    print(f"{source}:{number + 1}: {lines[number]}")
    lines[number] = lines[number].replace(RELEASED_LINE, PORT_EDGE_LINE)
    print(f"{out}:{number + 1}: {lines[number]}")

    # Check that the bound and the hold exception stay as they are
    for kept in KEPT_LINES:
        count = sum(1 for line in lines if line.strip() == kept)
        if count != 1:
            sys.exit(f"{source}: the line '{kept}' stands {count} times, expected once")
        print(f"kept: {kept}")

    with open(out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"wrote {out}")


def read_run(path):
    run = {"reference": None, "ends": {}, "untimed": [], "hold": {}, "open": None}
    if not os.path.exists(path):
        sys.exit(f"{path} is missing")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            try:
                if fields[0] == "reference" and len(fields) == 5:
                    run["reference"] = {"pin": fields[1], "late": float(fields[2]), "early": float(fields[3]),
                                        "mean": float(fields[4])}
                elif fields[0] == "end" and len(fields) == 7:
                    kind, name, check = fields[1:4]
                    if kind not in KINDS:
                        raise ValueError(f"unknown kind {kind}")
                    run["ends"][name] = {"kind": kind, "check": check, "launch": float(fields[4]),
                                         "required": float(fields[5]), "slack": float(fields[6])}
                elif fields[0] == "untimed" and len(fields) == 3:
                    run["untimed"].append((fields[1], fields[2]))
                elif fields[0] == "hold" and len(fields) == 3:
                    run["hold"][fields[1]] = fields[2]
                elif fields[0] == "open" and len(fields) >= 3:
                    run["open"] = (int(fields[1]), fields[3:])
                    if len(run["open"][1]) != int(fields[2]):
                        raise ValueError("count of open ends reached by rst_n does not match the names")
                else:
                    raise ValueError(f"unknown line of {len(fields)} fields")
            except ValueError as error:
                sys.exit(f"{path}:{number}: {error}")
    if run["reference"] is None:
        sys.exit(f"{path}: no reference register")
    if not run["ends"] and not run["untimed"]:
        sys.exit(f"{path}: no end of rst_n")
    if run["open"] is None:
        sys.exit(f"{path}: no constraint check count")
    return run


def list_table(rows, header):
    text = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        text.append(f"   * - {row[0]}")
        text.extend(f"     - {cell}" for cell in row[1:])
    text.append("")
    return text


def signed(value):
    return f"{value:+.1f}"


def table(layouts, folder, out):
    runs = {}
    for label, key in layouts:
        for corner, _ in CORNERS:
            for form, _ in FORMS:
                path = os.path.join(folder, f"{key}_{corner}_{form}.tsv")
                print(f"reading {path}")
                runs[label, corner, form] = read_run(path)

    faults = []
    reference_rows = []
    path_rows = []
    bound_rows = []
    hold_rows = []
    for label, _ in layouts:
        for corner, corner_name in CORNERS:
            released = runs[label, corner, "released"]
            edge = runs[label, corner, "port_edge"]

            # Compare the reference register of the two forms
            reference = released["reference"]
            if edge["reference"]["pin"] != reference["pin"]:
                faults.append(f"{label} {corner_name}: the forms count from different registers")
            reference_rows.append([label, corner_name, f"``{reference['pin']}``", f"{reference['late']:.1f}",
                                   f"{reference['early']:.1f}", f"{reference['mean']:.1f}"])

            # Pair each end with its twin of the other form
            if set(released["ends"]) != set(edge["ends"]):
                faults.append(f"{label} {corner_name}: the forms time different ends")
            for form, form_name in FORMS:
                run = runs[label, corner, form]
                for kind, name in run["untimed"]:
                    faults.append(f"{label} {corner_name} {form_name}: {name} ({kind}) is untimed")
                count, reached = run["open"]
                if reached:
                    faults.append(f"{label} {corner_name} {form_name}: the constraint check finds "
                                  f"{', '.join(reached)} open")
                states = sorted(set(run["hold"].values()))
                hold_rows.append([label, corner_name, form_name, str(len(run["hold"])),
                                  ", ".join(states), str(count), str(len(reached))])

            for kind in KINDS:
                names = sorted(name for name, end in released["ends"].items()
                               if end["kind"] == kind and name in edge["ends"])
                if not names:
                    if kind == "register async pin":
                        bound_rows.append([label, corner_name, kind, "0", "", "", ""])
                    continue
                offsets = []
                for name in names:
                    before = released["ends"][name]
                    after = edge["ends"][name]
                    offset = after["slack"] - before["slack"]
                    offsets.append(offset)
                    path_rows.append([label, corner_name, kind, f"``{name}``", before["check"],
                                      f"{before['launch']:.1f}", f"{after['launch']:.1f}",
                                      f"{before['required']:.1f}", f"{after['required']:.1f}",
                                      signed(before["slack"]), signed(after["slack"]), signed(offset)])

                    # The released form must differ by the insertion delay at the launch alone
                    launch_offset = before["launch"] - after["launch"]
                    if abs(launch_offset - reference["late"]) > TOLERANCE:
                        faults.append(f"{label} {corner_name} {name}: the launch moves by {launch_offset:.1f} ps, "
                                      f"not by the insertion delay of {reference['late']:.1f} ps")
                    if abs(before["required"] - after["required"]) > TOLERANCE:
                        faults.append(f"{label} {corner_name} {name}: the required time moves by "
                                      f"{after['required'] - before['required']:.1f} ps")

                worst_before = min(released["ends"][name]["slack"] for name in names)
                worst_after = min(edge["ends"][name]["slack"] for name in names)
                spread = f"{min(offsets):.1f}"
                if f"{max(offsets):.1f}" != spread:
                    spread += f" to {max(offsets):.1f}"
                bound_rows.append([label, corner_name, kind, str(len(names)), signed(worst_before),
                                   signed(worst_after), spread])

    text = ["rst_n bound in two forms", "========================", "",
            f"Generated by scripts/reset_forms.py from the sessions of flow/reset_forms.tcl in {folder}.",
            "Times are in ps. The released form counts rst_n from the reference register's clock arrival,",
            "the port-edge form from the clock edge at the port.", "",
            "Reference register", "------------------", ""]
    text += list_table(reference_rows, ["Layout", "Corner", "Reference clock pin", "Insertion, late",
                                        "Insertion, early", "Mean of the registers"])
    text += ["Bound by endpoint kind", "----------------------", ""]
    text += list_table(bound_rows, ["Layout", "Corner", "Kind", "Ends", "Worst slack, released",
                                    "Worst slack, port edge", "Released bound tighter by"])
    text += ["Every path", "----------", ""]
    text += list_table(path_rows, ["Layout", "Corner", "Kind", "Endpoint", "Check", "Launch, released",
                                   "Launch, port edge", "Required, released", "Required, port edge",
                                   "Slack, released", "Slack, port edge", "Difference"])
    text += ["Early side and open ends", "------------------------", ""]
    text += list_table(hold_rows, ["Layout", "Corner", "Form", "Ends", "Early paths", "Open endpoints",
                                   "Open and reached by rst_n"])
    with open(out, "w") as handle:
        handle.write("\n".join(text))
    print(f"wrote {out}")

    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        sys.exit(1)
    print(f"every end of rst_n timed in both forms on {len(layouts)} layouts at SS and FF")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    sdc = commands.add_parser("sdc", help="write the port-edge form of a functional SDC")
    sdc.add_argument("source")
    sdc.add_argument("--out", required=True)
    summary = commands.add_parser("table", help="tabulate the sessions of both forms")
    summary.add_argument("--layout", action="append", required=True, metavar="LABEL=KEY")
    summary.add_argument("--dir", required=True)
    summary.add_argument("--out", required=True)
    arguments = parser.parse_args()

    if arguments.command == "sdc":
        port_edge_sdc(arguments.source, arguments.out)
    else:
        layouts = []
        for item in arguments.layout:
            label, separator, key = item.partition("=")
            if not separator or not label or not key:
                sys.exit(f"--layout {item}: expected LABEL=KEY")
            layouts.append((label, key))
        table(layouts, arguments.dir, arguments.out)


if __name__ == "__main__":
    main()
