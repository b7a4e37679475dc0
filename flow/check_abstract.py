#!/usr/bin/env python3
"""Block abstract against its GDS."""
import argparse
import re
import sys

import klayout.db as db

# Pin and label datatypes and the outline layer of the kit's layer map
METAL_LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
PIN_DATATYPE = 251
LABEL_DATATYPE = 2
OUTLINE_LAYER = (235, 0)


def read_abstract(path, macro):
    """Return the size and the pins of one macro: {name: [(layer, x0, y0, x1, y1)]} in microns."""
    with open(path) as handle:
        text = handle.read()
    body = re.search(r"^MACRO " + re.escape(macro) + r"\s*$(.*?)^END " + re.escape(macro) + r"\s*$", text, re.M | re.S)
    if not body:
        sys.exit(f"FAIL: {path} has no macro {macro}")
    body = body.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    origin = re.search(r"^\s*ORIGIN\s+([-\d.]+)\s+([-\d.]+)\s*;", body, re.M)
    if not size:
        sys.exit(f"FAIL: macro {macro} has no SIZE")
    if origin and (float(origin.group(1)), float(origin.group(2))) != (0.0, 0.0):
        sys.exit(f"FAIL: macro {macro} has its origin at {origin.group(1)} {origin.group(2)}, not at 0 0")

    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, block = match.groups()
        shapes = []
        layer = None
        for line in block.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None or len(words) != 5:
                    sys.exit(f"FAIL: pin {name} has a shape that can't be read: {line.strip()}")
                shapes.append((layer, *(float(value) for value in words[1:5])))
            elif words[0] in ("POLYGON", "VIA"):
                sys.exit(f"FAIL: pin {name} has a {words[0]} shape, which this check does not read")
        if not shapes:
            sys.exit(f"FAIL: pin {name} has no shape")
        pins[name] = shapes
    if not pins:
        sys.exit(f"FAIL: macro {macro} has no pins")
    return (float(size.group(1)), float(size.group(2))), pins


def read_layout(path, cell_name):
    """Return the outline, and for each metal its pin shapes as (box, set of label names)."""
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(cell_name)
    if cell is None:
        sys.exit(f"FAIL: {path} has no cell {cell_name}")
    outline_layer = layout.find_layer(*OUTLINE_LAYER)
    if outline_layer is None or cell.shapes(outline_layer).is_empty():
        sys.exit(f"FAIL: {path} has no outline on {OUTLINE_LAYER[0]}/{OUTLINE_LAYER[1]}")
    outline = cell.bbox(outline_layer)

    pins = {}
    for metal, number in METAL_LAYERS.items():
        pin_layer = layout.find_layer(number, PIN_DATATYPE)
        if pin_layer is None:
            continue
        shapes = [[shape.bbox(), set()] for shape in cell.shapes(pin_layer).each()]
        label_layer = layout.find_layer(number, LABEL_DATATYPE)
        labels = [] if label_layer is None else [shape for shape in cell.shapes(label_layer).each() if shape.is_text()]
        for label in labels:
            point = label.text_pos
            holders = [entry for entry in shapes if entry[0].contains(point)]
            if not holders:
                sys.exit(f"FAIL: label {label.text_string} on {metal} at {point} lies on no pin shape")
            for entry in holders:
                entry[1].add(label.text_string)
        pins[metal] = shapes
    return layout.dbu, outline, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    arguments = parser.parse_args()

    # Read both views
    (width, height), lef_pins = read_abstract(arguments.lef, arguments.top)
    print(f"{arguments.lef}: {width:g} x {height:g} um, {len(lef_pins)} pins")
    dbu, outline, gds_pins = read_layout(arguments.gds, arguments.top)
    labelled = {name for shapes in gds_pins.values() for _, names in shapes for name in names}
    print(f"{arguments.gds}: outline {outline.left * dbu:g} {outline.bottom * dbu:g} "
          f"{outline.right * dbu:g} {outline.top * dbu:g} um, {len(labelled)} labelled pins")
    failures = []

    # Compare the outlines on the GDS grid
    expected = db.Box(0, 0, round(width / dbu), round(height / dbu))
    if outline != expected:
        failures.append(f"outline: the GDS has {outline}, the abstract {expected} in GDS units")

    # Check each pin's layer, label and shapes
    for name, shapes in sorted(lef_pins.items()):
        layers = sorted({shape[0] for shape in shapes})
        for layer in layers:
            if not any(name in names for _, names in gds_pins.get(layer, [])):
                failures.append(f"pin {name}: no {layer} pin shape of the GDS carries its label")
        for layer, x0, y0, x1, y1 in shapes:
            box = db.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu))
            holders = [names for gds_box, names in gds_pins.get(layer, []) if gds_box.contains(box.p1) and gds_box.contains(box.p2)]
            if not holders:
                failures.append(f"pin {name}: its {layer} shape {x0:g} {y0:g} {x1:g} {y1:g} lies inside no GDS pin shape")
            elif all(names and name not in names for names in holders):
                failures.append(f"pin {name}: its {layer} shape {x0:g} {y0:g} {x1:g} {y1:g} lies on the GDS pin of "
                                f"{' '.join(sorted(set().union(*holders)))}")

    # Check that the GDS has no pin that the abstract lacks
    for name in sorted(labelled - set(lef_pins)):
        failures.append(f"pin {name}: labelled in the GDS, missing from the abstract")

    for failure in failures[:20]:
        print(f"FAIL: {failure}")
    if failures:
        sys.exit(f"FAIL: {len(failures)} differences between {arguments.lef} and {arguments.gds}")
    print(f"the outline and all {len(lef_pins)} pins of the abstract agree with the GDS")


if __name__ == "__main__":
    main()
