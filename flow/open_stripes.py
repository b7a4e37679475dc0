#!/usr/bin/env python3
"""Block abstract with the reserved M7 stripes open."""
import argparse
import re
import sys

RECT = re.compile(r"^(\s*RECT\s+)([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;\s*$")


def reserved_stripes(def_path, layer):
    """Return the x spans of the layer's routing blockages in the DEF, in microns."""
    with open(def_path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"\nBLOCKAGES \d+ ;(.*?)\nEND BLOCKAGES", text, re.S)
    if not units or not section:
        sys.exit(f"FAIL: {def_path} has no units or no blockages")
    scale = float(units.group(1))
    pattern = re.compile(r"- LAYER " + re.escape(layer) + r"\b[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
    spans = sorted((int(m.group(1)) / scale, int(m.group(3)) / scale) for m in pattern.finditer(section.group(1)))
    if len(spans) < 2:
        sys.exit(f"FAIL: {def_path} reserves {len(spans)} {layer} stripes")
    return spans


def cut(rect, spans):
    """Return the parts of a rectangle that lie outside every span in x."""
    parts = [rect]
    for left, right in spans:
        kept = []
        for x0, y0, x1, y1 in parts:
            if x1 <= left or x0 >= right:
                kept.append((x0, y0, x1, y1))
                continue
            if x0 < left:
                kept.append((x0, y0, left, y1))
            if x1 > right:
                kept.append((right, y0, x1, y1))
        parts = kept
    return parts


def open_stripes(lines, layer, spans):
    """Cut the stripes out of the layer's obstructions; pins on the layer inside a stripe fail."""
    out = []
    in_obs = False
    current = None
    removed = 0
    for line in lines:
        stripped = line.strip()
        if stripped == "OBS":
            in_obs = True
        elif in_obs and stripped == "END":
            in_obs = False
        layer_match = re.match(r"LAYER\s+(\S+)\s*;", stripped)
        if layer_match:
            current = layer_match.group(1)
        rect = RECT.match(line)
        if not rect or current != layer:
            out.append(line)
            continue
        box = tuple(float(value) for value in rect.group(2, 3, 4, 5))
        if not in_obs:
            if cut(box, spans) != [box]:
                sys.exit(f"FAIL: a pin shape on {layer} at {box} lies in a reserved stripe")
            out.append(line)
            continue
        parts = cut(box, spans)
        if parts != [box]:
            removed += 1
        for x0, y0, x1, y1 in parts:
            out.append(f"{rect.group(1)}{x0:g} {y0:g} {x1:g} {y1:g} ;\n")
    return out, removed


def cover_layers(lines, keep):
    """Replace the obstructions of every layer but those kept with one rectangle over the outline."""
    size = next((re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line) for line in lines
                 if re.match(r"\s*SIZE\s", line)), None)
    if not size:
        sys.exit("FAIL: the abstract gives no SIZE")
    out = []
    in_obs = False
    current = None
    covered = []
    for line in lines:
        stripped = line.strip()
        if stripped == "OBS":
            in_obs = True
        elif in_obs and stripped == "END":
            in_obs = False
        layer_match = re.match(r"LAYER\s+(\S+)\s*;", stripped)
        if in_obs and layer_match:
            current = layer_match.group(1)
            out.append(line)
            if current not in keep:
                indent = re.match(r"\s*", line).group(0)
                out.append(f"{indent} RECT  0 0 {size.group(1)} {size.group(2)} ;\n")
                covered.append(current)
            continue
        if in_obs and RECT.match(line) and current not in keep:
            continue
        out.append(line)
    return out, covered


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract as written by the layout tool")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF with the reservation")
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--keep", nargs="*", default=["M8", "M9"],
                        help="layers whose obstructions stay as drawn, the supply mesh")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Read the stripes and the abstract
    spans = reserved_stripes(arguments.def_file, arguments.layer)
    with open(arguments.lef) as handle:
        lines = handle.readlines()
    print(f"{len(spans)} reserved {arguments.layer} stripes, the first from {spans[0][0]:g} to {spans[0][1]:g} um")

    # Obstruct every other layer whole
    # The abstract then follows the outline and pins alone, and a new layout of the block leaves it as it is.
    lines, covered = cover_layers(lines, set(arguments.keep))
    if arguments.layer not in covered:
        sys.exit(f"FAIL: the abstract has no {arguments.layer} obstruction to open")
    print(f"obstructed {' '.join(covered)} whole, kept {' '.join(arguments.keep)} as drawn")

    # Cut them out of the obstructions
    lines, removed = open_stripes(lines, arguments.layer, spans)
    if removed == 0:
        sys.exit(f"FAIL: no {arguments.layer} obstruction crossed a stripe, so the abstract is not the one expected")
    print(f"opened the stripes in {removed} {arguments.layer} obstructions")

    # Check that no obstruction is left in a stripe
    _, left = open_stripes(lines, arguments.layer, spans)
    if left:
        sys.exit(f"FAIL: {left} obstructions still cross a stripe")
    with open(arguments.out, "w") as handle:
        handle.writelines(lines)
    print(f"wrote {arguments.out}")


if __name__ == "__main__":
    main()
