#!/usr/bin/env python3
"""Boundary of a hand-off layout against a released one: outline, pins, pin order and supply straps."""
import argparse
import re
import sys


def lef_boundary(path):
    """Return the macro's header lines and each pin's block, without the obstructions."""
    with open(path) as handle:
        text = handle.read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M)
    if not macro:
        sys.exit(f"FAIL {path}: no MACRO")
    body = macro.group(2)
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M):
        pins[match.group(1)] = match.group(2)
    header = [line.strip() for line in re.split(r"^  (?:PIN|OBS)\b", body, flags=re.M)[0].splitlines() if line.strip()]
    if not pins:
        sys.exit(f"FAIL {path}: no PIN")
    return macro.group(1), header, pins


def def_boundary(path):
    """Return the die area, the PINS section and the supply shapes of a DEF."""
    die = None
    pins = []
    shapes = []
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                die = line.strip()
            elif line.startswith("PINS "):
                section = "pins"
            elif line.startswith("SPECIALNETS "):
                section = "special"
            elif line.startswith("END PINS") or line.startswith("END SPECIALNETS"):
                section = None
            elif line.startswith("COMPONENTS") or line.startswith("NETS "):
                section = None
            elif section == "pins":
                pins.append(line.strip())
            elif section == "special":
                words = line.split()
                if words[:2] in (["+", "ROUTED"], ["NEW"]) or words[:1] == ["NEW"]:
                    shapes.append(line.strip())
                elif words[:1] == ["-"]:
                    shapes.append(words[1])
    if die is None or not pins or not shapes:
        sys.exit(f"FAIL {path}: no DIEAREA, PINS or supply shapes")
    return die, pins, shapes


def report(name, faults, figure):
    if faults:
        print(f"FAIL {name}: {figure}")
        for fault in faults[:10]:
            print(f"     {fault}")
    else:
        print(f"pass {name}: {figure}")
    return len(faults)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs=2, metavar=("RELEASED", "NEW"), required=True)
    parser.add_argument("--def", dest="def_files", nargs=2, metavar=("RELEASED", "NEW"), required=True)
    args = parser.parse_args()

    failed = 0
    print(f"comparing {args.lef[1]} with {args.lef[0]}")
    name_before, header_before, pins_before = lef_boundary(args.lef[0])
    name_after, header_after, pins_after = lef_boundary(args.lef[1])
    faults = []
    if name_before != name_after:
        faults.append(f"macro {name_after}, released {name_before}")
    faults += [f"header line '{line}' differs" for line in set(header_before) ^ set(header_after)]
    failed += report("abstract outline", faults, f"{len(header_after)} header lines")
    faults = [f"pin {pin} only in the released abstract" for pin in sorted(set(pins_before) - set(pins_after))]
    faults += [f"pin {pin} only in the new abstract" for pin in sorted(set(pins_after) - set(pins_before))]
    faults += [f"pin {pin} differs in its shapes or use" for pin in sorted(set(pins_before) & set(pins_after))
               if pins_before[pin] != pins_after[pin]]
    supplies = sum(1 for pin in pins_after if "USE POWER" in pins_after[pin] or "USE GROUND" in pins_after[pin])
    failed += report("abstract pins and supply straps", faults,
                     f"{len(pins_after)} pins, {supplies} supply pins, shapes equal")

    print(f"comparing {args.def_files[1]} with {args.def_files[0]}")
    die_before, def_pins_before, shapes_before = def_boundary(args.def_files[0])
    die_after, def_pins_after, shapes_after = def_boundary(args.def_files[1])
    failed += report("die area", [] if die_before == die_after else [f"{die_after}, released {die_before}"], die_after)
    faults = [] if def_pins_before == def_pins_after else [
        f"line {index + 1}: '{after}', released '{before}'"
        for index, (before, after) in enumerate(zip(def_pins_before, def_pins_after)) if before != after]
    if len(def_pins_before) != len(def_pins_after):
        faults.append(f"{len(def_pins_after)} lines, released {len(def_pins_before)}")
    failed += report("pins and pin order", faults, f"{len(def_pins_after)} lines equal")
    faults = [] if shapes_before == shapes_after else [f"{len(shapes_after)} lines, released {len(shapes_before)}"]
    failed += report("supply grid", faults, f"{len(shapes_after)} shape lines equal")
    print(f"{'FAIL' if failed else 'PASS'} boundary: {failed} differences")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
