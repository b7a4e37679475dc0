#!/usr/bin/env python3
"""Small spare layout for the spare check's tests."""
import argparse
import pathlib

SITE = 54
ROW_HEIGHT = 270
CORE_X = 2160
CORE_Y = 2160
SITES = 1111
ROWS = 180
DIE = (64314, 52920)

# Kit cell widths in database units and signal pins
CELLS = {
    "TIELOx1_ASAP7_75t_L": (162, [], ["L"]),
    "TIEHIx1_ASAP7_75t_L": (162, [], ["H"]),
    "INVx1_ASAP7_75t_L": (162, ["A"], ["Y"]),
    "NAND2x1_ASAP7_75t_L": (324, ["A", "B"], ["Y"]),
    "AOI21x1_ASAP7_75t_L": (432, ["A1", "A2", "B"], ["Y"]),
    "BUFx2_ASAP7_75t_L": (270, ["A"], ["Y"]),
}

# Module content, as in the case's settings
CONTENT = ["TIELOx1_ASAP7_75t_L", "TIEHIx1_ASAP7_75t_L", "INVx1_ASAP7_75t_L", "INVx1_ASAP7_75t_L",
           "NAND2x1_ASAP7_75t_L", "AOI21x1_ASAP7_75t_L", "BUFx2_ASAP7_75t_L"]

# Module points in um
# The lattice point of the first module is (17.16, 26.16), in the pin band of the macro, so the
# module stands at the nearest open place 4.5 um west of it.
MODULES = [("spare_g00_00", 12.66, 26.16), ("spare_g01_00", 47.16, 26.16), ("spare_d00", 40.0, 6.0)]

MACRO = ("u_ram.u_macro", "fakeram7_256x32", 20000, 5000, "N")

# Logic cells, lower left corners in um
LOGIC = [
    ("u_core.count_reg_0", "SDFHx1_ASAP7_75t_L", 3.0, 48.0),
    ("u_core.count_reg_1", "SDFHx1_ASAP7_75t_L", 58.0, 48.0),
    ("u_core.count_reg_2", "SDFHx1_ASAP7_75t_L", 58.0, 3.0),
    ("u_core._101_", "NAND2x1_ASAP7_75t_SL", 3.0, 3.0),
    ("u_core._102_", "INVx1_ASAP7_75t_L", 40.0, 40.0),
    ("clkbuf_0_clk", "BUFx4_ASAP7_75t_L", 32.0, 20.0),
    ("TAP_1", "TAPCELL_ASAP7_75t_L", 2.16, 2.16),
    ("TAP_2", "TAPCELL_ASAP7_75t_L", 2.16, 50.49),
    ("FILLER_1", "FILLER_ASAP7_75t_L", 3.6, 3.0),
]

NETS = [
    ("clk", ["PIN clk", "clkbuf_0_clk A"], "CLOCK", ""),
    ("clknet_0_clk", ["clkbuf_0_clk Y", "u_core.count_reg_0 CLK", "u_core.count_reg_1 CLK", "u_core.count_reg_2 CLK"],
     "CLOCK", ""),
    ("scan_en", ["PIN scan_en", "u_core.count_reg_0 SE", "u_core.count_reg_1 SE", "u_core.count_reg_2 SE"], "SIGNAL", ""),
    ("scan_in[0]", ["PIN scan_in[0]", "u_core.count_reg_0 SI"], "SIGNAL", ""),
    ("u_core.count_0", ["u_core.count_reg_0 QN", "u_core.count_reg_1 SI", "u_core._101_ A"], "SIGNAL", ""),
    ("u_core.count_1", ["u_core.count_reg_1 QN", "u_core.count_reg_2 SI", "u_core._101_ B"], "SIGNAL", ""),
    ("u_core.count_2", ["u_core.count_reg_2 QN", "PIN scan_out[0]", "u_core._102_ A"], "SIGNAL", ""),
    ("u_core._001_", ["u_core._101_ Y", "u_core.count_reg_0 D", "u_core.count_reg_1 D"], "SIGNAL",
     "\n      + ROUTED M2 ( 3400 3100 ) ( 4000 * ) NEW M3 ( 4000 3100 ) ( * 48200 )"),
    ("u_core._002_", ["u_core._102_ Y", "u_core.count_reg_2 D"], "SIGNAL", ""),
]

PINS = [("clk", "INPUT", 30000), ("scan_en", "INPUT", 31000), ("scan_in[0]", "INPUT", 32000),
        ("scan_out[0]", "OUTPUT", 33000)]


def snap(x):
    return CORE_X + round((x - CORE_X) / SITE) * SITE


def row_orient(row):
    return "FS" if row % 2 else "N"


def place_module(module, x, y):
    """Return the module's cells and tie connections, in two rows at its point with a free site between cells."""
    first_row = round((y * 1000 - CORE_Y - ROW_HEIGHT / 2) / ROW_HEIGHT)
    cells = []
    ties = {"low": [f"{module}_tielo L"], "high": [f"{module}_tiehi H"]}
    counts = {}
    cursor = {}
    for index, master in enumerate(CONTENT):
        row = first_row + (0 if index < 4 else 1)
        left = cursor.get(row, snap(round(x * 1000) - 800))
        width, inputs, _ = CELLS[master]
        kind = master.split("_")[0].lower()
        if kind.startswith("tie"):
            name = f"{module}_{kind[:5]}"
        else:
            name = f"{module}_{kind}_{counts.get(kind, 0)}"
            counts[kind] = counts.get(kind, 0) + 1
        cells.append((name, master, left, CORE_Y + row * ROW_HEIGHT, row_orient(row)))
        cursor[row] = left + width + SITE
        for number, pin in enumerate(inputs):
            ties["high" if number % 2 else "low"].append(f"{name} {pin}")
    return cells, ties


def case_layout():
    """Return the case's components and nets."""
    components = [(MACRO[0], MACRO[1], MACRO[2], MACRO[3], MACRO[4], "FIXED")]
    for name, master, x, y in LOGIC:
        row = round((y * 1000 - CORE_Y) / ROW_HEIGHT)
        components.append((name, master, snap(round(x * 1000)), CORE_Y + row * ROW_HEIGHT, row_orient(row), "PLACED"))
    nets = list(NETS)
    for module, x, y in MODULES:
        cells, ties = place_module(module, x, y)
        components += [(name, master, left, bottom, orient, "FIXED") for name, master, left, bottom, orient in cells]
        for kind in ("low", "high"):
            nets.append((f"{module}_{kind}", ties[kind], "SIGNAL", ""))
    return components, nets


def write_case(path):
    components, nets = case_layout()
    write_layout(path, components, nets, "tests/spares/make_case.py")


def write_layout(path, components, nets, generator):
    """Write a DEF of the case's rows and pins with the given components and nets."""
    lines = [f"# Generated by {generator}. Edit the generator and run it again to change this file.",
             "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN spare_case ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {DIE[0]} {DIE[1]} ) ;"]
    for row in range(ROWS):
        lines.append(f"ROW ROW_{row} asap7sc7p5t {CORE_X} {CORE_Y + row * ROW_HEIGHT} {row_orient(row)} "
                     f"DO {SITES} BY 1 STEP {SITE} 0 ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    for name, master, x, y, orient, status in components:
        lines.append(f"    - {name} {master} + {status} ( {x} {y} ) {orient} ;")
    lines += ["END COMPONENTS", f"PINS {len(PINS)} ;"]
    for name, direction, x in PINS:
        lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n"
                     f"      + PORT\n        + LAYER M4 ( -12 -12 ) ( 12 12 )\n        + PLACED ( {x} 0 ) N ;")
    lines += ["END PINS", f"NETS {len(nets)} ;"]
    for name, pins, use, routing in nets:
        connections = " ".join(f"( {pin} )" for pin in pins)
        lines.append(f"    - {name} {connections} + USE {use}{routing} ;")
    lines += ["END NETS", "END DESIGN", ""]
    pathlib.Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(pathlib.Path(__file__).with_name("case.def")))
    args = parser.parse_args()
    write_case(args.out)
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
