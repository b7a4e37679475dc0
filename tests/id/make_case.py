#!/usr/bin/env python3
"""Small metal-only ECO for the connection and spare checks' tests."""
import argparse
import importlib.util
import json
import pathlib

HERE = pathlib.Path(__file__).resolve().parent
GENERATOR = "tests/id/make_case.py"

# Load the spare check's case, on which the change is made
SPEC = importlib.util.spec_from_file_location("spare_case", HERE.parent / "spares" / "make_case.py")
spare_case = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(spare_case)

# Filler beside the logic, lower left corners in database units
FILL = [("FILLER_2", "FILLERxp5_ASAP7_75t_L", 5070, 2160, "N"), ("FILLER_3", "FILLERxp5_ASAP7_75t_L", 5124, 2160, "N")]

# Wiring before the change, in database units
# The lengths are 52.0, 18.0, 3.0, 45.7 and 44.8 um.
ROUTES_BEFORE = {
    "u_core.count_0": "\n      + ROUTED M2 ( 3400 48100 ) ( 10400 * )\n      NEW M3 ( 10400 48100 ) ( * 3100 )"
                      "\n      NEW M2 ( 10400 48100 ) VIA23",
    "u_core._002_": "\n      + ROUTED M2 ( 40200 40100 ) ( 58200 * )\n      NEW M1 ( 40200 40100 ) VIA12",
    "spare_d00_low": "\n      + ROUTED M1 ( 38500 5100 ) ( 41500 * )\n      NEW M2 ( 38500 5100 ) RECT ( 5 -9 23 9 )",
    "u_core.count_1": "\n      + ROUTED M3 ( 58300 48100 ) ( * 3300 )",
}

# Wiring after the change
# u_core._001_ keeps its pins and is rerouted 0.2 um longer. The changed nets grow from 73.0 to
# 144.7 um, of which the new nets take 61.0 um.
ROUTES_AFTER = {
    "u_core.count_0": ROUTES_BEFORE["u_core.count_0"] + "\n      NEW M2 ( 10400 5100 ) ( 40100 * )",
    "u_core._002_": "",
    "spare_d00_low": "\n      + ROUTED M1 ( 38500 5100 ) ( 40500 * )",
    "u_core.count_1": ROUTES_BEFORE["u_core.count_1"],
    "u_core._001_": "\n      + ROUTED M2 ( 3400 3100 ) ( 4200 * ) NEW M3 ( 4200 3100 ) ( * 48200 )",
    "id_flip": "\n      + ROUTED M2 ( 40300 5300 ) ( 41800 * )\n      NEW M1 ( 40300 5300 ) VIA12",
    "id_out": "\n      + ROUTED M3 ( 41900 5300 ) ( * 48300 )\n      NEW M2 ( 41900 48300 ) ( 58400 * )",
}

# Gates of the change on the dense module's spares, each input and output, and the load it takes
GATES = [
    {"name": "flip", "master": "NAND2x1_ASAP7_75t_L", "spare": "spare_d00_nand2x1_0", "module": "spare_d00",
     "pins": {"A": "u_core.count_0", "B": "spare_d00_high", "Y": "id_flip"}, "loads": []},
    {"name": "out", "master": "INVx1_ASAP7_75t_L", "spare": "spare_d00_invx1_0", "module": "spare_d00",
     "pins": {"A": "id_flip", "Y": "id_out"}, "loads": [("u_core.count_reg_2", "D")]},
]


def apply_change(nets):
    """Return the nets after the change and the plan's connections."""
    pins = {name: list(entry[1]) for name, entry in nets.items()}
    net_of = {pin: name for name, members in pins.items() for pin in members}
    connections = []
    for gate in GATES:
        moves = [(gate["spare"], pin, net) for pin, net in gate["pins"].items()]
        moves += [(cell, pin, gate["pins"]["Y"]) for cell, pin in gate["loads"]]
        for cell, pin, net in moves:
            before = net_of.get(f"{cell} {pin}")
            connections.append({"cell": cell, "pin": pin, "from": before, "to": net})
            if before == net:
                continue
            if before:
                pins[before].remove(f"{cell} {pin}")
            pins.setdefault(net, []).append(f"{cell} {pin}")
            net_of[f"{cell} {pin}"] = net
    after = {}
    for name, members in pins.items():
        use = nets[name][2] if name in nets else "SIGNAL"
        after[name] = (name, members, use, ROUTES_AFTER.get(name, nets[name][3] if name in nets else ""))
    return after, connections


def write_case(folder):
    components, nets = spare_case.case_layout()
    components += [(name, master, x, y, orient, "PLACED") for name, master, x, y, orient in FILL]
    nets = {entry[0]: entry for entry in nets}
    for name, routing in ROUTES_BEFORE.items():
        nets[name] = nets[name][:3] + (routing,)
    after, connections = apply_change(nets)
    spare_case.write_layout(folder / "before.def", components, list(nets.values()), GENERATOR)
    spare_case.write_layout(folder / "after.def", components, list(after.values()), GENERATOR)

    # Write the plan in the form of the ECO plan
    changes = [entry for entry in connections if entry["from"] != entry["to"]]
    new_nets = sorted(gate["pins"]["Y"] for gate in GATES)
    plan = {"generated_by": f"{GENERATOR}. Edit the generator and run it again to change this file.",
            "level": "spare_case", "scale": 1000,
            "gates": [{key: gate[key] for key in ("name", "master", "spare", "module")} for gate in GATES],
            "connections": connections, "changes": changes,
            "changed_nets": sorted({entry["from"] for entry in changes if entry["from"]} | {entry["to"] for entry in changes}),
            "new_nets": new_nets}
    (folder / "plan.json").write_text(json.dumps(plan, indent=1) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(HERE), help="folder for before.def, after.def and plan.json")
    args = parser.parse_args()
    folder = pathlib.Path(args.out)
    write_case(folder)
    print(f"wrote before.def, after.def and plan.json in {folder}")


if __name__ == "__main__":
    main()
