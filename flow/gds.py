#!/usr/bin/env python3
"""GDS of the routed render engine."""
import argparse
import sys

import klayout.db as db

# Metal layers of the kit's layer map, by GDS layer number
METAL_LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
VIA_LAYERS = {"V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65, "V7": 75, "V8": 85}
PIN_DATATYPE = 251
DRAWN_DATATYPE = 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files with the layouts of the cells")
    parser.add_argument("--black-box", default="fakeram", help="start of the names of cells without a layout")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Read the DEF with the kit's layer map and every LEF named by its full path
    # The technology file names its LEF relative to the DEF's folder, which loses the vias.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = arguments.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.top_cell()
    print(f"read {arguments.def_file}: top cell {top.name}, {len(list(top.each_inst()))} instances")

    # Replace the LEF views of the cells by their layouts
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in arguments.cells:
        layout.read(path, merge)
        print(f"merged {path}")

    # Check that every cell in use has a layout, black boxes aside
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.name.startswith(arguments.black_box):
            continue
        if cell.bbox().empty() or not any(not cell.shapes(layer).is_empty() for layer in layout.layer_indexes()):
            empty.append(cell.name)
    if empty:
        sys.exit(f"FAIL: {len(empty)} cells have no layout, such as {' '.join(sorted(empty)[:5])}")

    # Copy the top's pin shapes onto the drawn metal, which the rule deck reads
    copied = 0
    for name, number in METAL_LAYERS.items():
        pins = layout.find_layer(number, PIN_DATATYPE)
        if pins is None:
            continue
        drawn = layout.layer(number, DRAWN_DATATYPE)
        for shape in top.shapes(pins).each():
            top.shapes(drawn).insert(shape)
            copied += 1
    print(f"copied {copied} pin shapes to the drawn metal")

    # Check that the signal vias came through
    for name, number in VIA_LAYERS.items():
        layer = layout.find_layer(number, 0)
        count = 0 if layer is None else sum(1 for _ in top.begin_shapes_rec(layer))
        if count == 0:
            sys.exit(f"FAIL: no shapes on {name}, so the vias of the DEF were lost")
        print(f"{name}: {count} shapes")

    layout.write(arguments.out)
    print(f"wrote {arguments.out}")


if __name__ == "__main__":
    main()
