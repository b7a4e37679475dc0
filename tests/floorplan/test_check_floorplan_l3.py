"""Floorplan check of the three-lane level on small layouts"""
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
PREFIX = "u_render_engine."
DIE = (221616, 217080)

# Macros of the three-lane outline: instance, master, lower left corner in nm, orientation
MACROS = {
    "ping0": ("u_tile_buffer.u_ping0.u_macro", "fakeram7_256x32", (4320, 151488), "FN"),
    "ping1": ("u_tile_buffer.u_ping1.u_macro", "fakeram7_256x32", (4320, 23568), "FN"),
    "spectrum": ("u_mask_spectrum.u_ram.u_macro", "fakeram_256x128", (4320, 66528), "FN"),
    "bank0": ("g_lane[0].u_lane.u_kernel_multiplier.u_bank.u_macro", "fakeram_256x128", (46576, 130896), "N"),
    "turn0": ("g_lane[0].u_lane.u_corner_turn.u_ram.u_macro", "fakeram_256x128", (153056, 130896), "N"),
    "bank1": ("g_lane[1].u_lane.u_kernel_multiplier.u_bank.u_macro", "fakeram_256x128", (46576, 2160), "N"),
    "turn1": ("g_lane[1].u_lane.u_corner_turn.u_ram.u_macro", "fakeram_256x128", (153056, 2160), "N"),
    "bank2": ("g_lane[2].u_lane.u_kernel_multiplier.u_bank.u_macro", "fakeram_256x128", (71936, 66528), "N"),
    "turn2": ("g_lane[2].u_lane.u_corner_turn.u_ram.u_macro", "fakeram_256x128", (127696, 66528), "N"),
    "accumulator": ("u_detect_accumulate.u_ram.u_macro", "fakeram_256x128", (200576, 66528), "N"),
}
SIZES = {"fakeram7_256x32": (8360, 42000), "fakeram_256x128": (16720, 84000)}
FLOPS = ["g_lane[2].u_lane.in_first$_DFFE_PP_", "g_lane[0].u_lane.in_im[0]$_DFF_P_",
         "u_detect_accumulate.total[0]$_DFF_P_"]
CONTROL = {"u_sequencer.u_next": (95000, 10000), "u_ahb_registers.u_decode": (115000, 12000)}

# Ports by edge, with their place along it in nm
PINS = [("tile_in_valid", "INPUT", "west", 60000), ("tile_in_data[5]", "INPUT", "west", 120000),
        ("image_out_valid", "OUTPUT", "east", 100000), ("image_out_data[0]", "OUTPUT", "east", 110000),
        ("ahb_sel", "INPUT", "south", 105000), ("clk", "INPUT", "south", 100000),
        ("scan_en", "INPUT", "south", 90000), ("scan_out[0]", "OUTPUT", "south", 130000)]


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def write_layout(path, macros=None, stripe_origin=4288):
    """Write a cut-down placed DEF of the three-lane level."""
    macros = macros or MACROS
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN render_engine_l3 ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {DIE[0]} {DIE[1]} ) ;"]

    # Mark the core with a row in its south-west and one in its north-east corner, clear of the macros
    lines += ["ROW ROW_0 asap7sc7p5t 4320 2160 N DO 760 BY 1 STEP 54 0 ;",
              "ROW ROW_787 asap7sc7p5t 170802 214650 FS DO 861 BY 1 STEP 54 0 ;", ""]

    # Place the macros, the flops and the control cells
    components = []
    for name, master, (x, y), orientation in macros.values():
        components.append(f"    - {escape(PREFIX + name)} {master} + FIXED ( {x} {y} ) {orientation} ;")
    for index, name in enumerate(FLOPS):
        components.append(f"    - {escape(PREFIX + name)} SDFHx1_ASAP7_75t_L + PLACED ( {100000 + 2000 * index} 120000 ) N ;")
    for name, (x, y) in CONTROL.items():
        components.append(f"    - {PREFIX + name} AND2x2_ASAP7_75t_L + PLACED ( {x} {y} ) N ;")
    lines += [f"COMPONENTS {len(components)} ;"] + components + ["END COMPONENTS", ""]

    # Put each port on its edge and the supplies on M9
    pins = []
    for name, direction, edge, along in PINS:
        x, y = {"west": (12, along), "east": (DIE[0] - 12, along), "south": (along, 12)}[edge]
        layer = "M5" if edge == "south" else "M4"
        pins.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n"
                    f"      + PORT\n        + LAYER {layer} ( -12 -12 ) ( 12 12 )\n        + PLACED ( {x} {y} ) N ;")
    for net, use, x in (("VDD", "POWER", 20000), ("VSS", "GROUND", 30000)):
        pins.append(f"    - {net} + NET {net} + SPECIAL + DIRECTION INOUT + USE {use}\n"
                    f"      + PORT\n        + LAYER M9 ( -800 -100000 ) ( 800 100000 )\n        + FIXED ( {x} 108540 ) N ;")
    lines += [f"PINS {len(pins)} ;"] + pins + ["END PINS", ""]

    # Reserve the M7 stripes and keep a strip free along each macro's pin edge
    blockages = []
    x = stripe_origin
    while x + 4096 <= DIE[0]:
        blockages.append(f"    - LAYER M7 RECT ( {x} 0 ) ( {x + 4096} {DIE[1]} ) ;")
        x += 12288
    for name, master, (x, y), orientation in macros.values():
        width, height = SIZES[master]
        left = x + width if orientation == "FN" else x - 4320
        blockages.append(f"    - PLACEMENT + SOFT RECT ( {left} {y} ) ( {left + 4320} {y + height} ) ;")
    lines += [f"BLOCKAGES {len(blockages)} ;"] + blockages + ["END BLOCKAGES", ""]

    # Draw one strap of each supply on M8 and M9
    lines += ["SPECIALNETS 2 ;"]
    for net, x in (("VDD", 20000), ("VSS", 30000)):
        lines += [f"    - {net} ( * {net} ) + USE {'POWER' if net == 'VDD' else 'GROUND'}",
                  f"      + ROUTED M9 1600 + SHAPE STRIPE ( {x} 2160 ) ( {x} 214920 )",
                  f"      NEW M8 1600 + SHAPE STRIPE ( 4320 {x} ) ( 217296 {x} ) ;"]
    lines += ["END SPECIALNETS", ""]

    # Tie every scan enable to scan_en and leave each chain unstitched, its scan input on its own output
    enables = " ".join(f"( {escape(PREFIX + name)} SE )" for name in FLOPS)
    nets = [f"    - scan_en ( PIN scan_en ) {enables} + USE SIGNAL ;"]
    for index, name in enumerate(FLOPS):
        nets.append(f"    - loop{index} ( {escape(PREFIX + name)} QN ) ( {escape(PREFIX + name)} SI ) + USE SIGNAL ;")
    lines += [f"NETS {len(nets)} ;"] + nets + ["END NETS", "", "END DESIGN", ""]
    path.write_text("\n".join(lines))
    return path


def check(path, level="render_engine_l3"):
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), "--level", level,
         "--stage", "global", "--def", str(path),
         "--settings", str(ROOT / "flow" / "setup.tcl"), str(ROOT / "flow" / "floorplan.tcl")],
        capture_output=True, text=True)
    print(result.stdout)
    return result


def moved(role, place=None, orientation=None):
    name, master, old_place, old_orientation = MACROS[role]
    return {**MACROS, role: (name, master, place or old_place, orientation or old_orientation)}


def test_three_lane_layout_passes(tmp_path):
    result = check(write_layout(tmp_path / "good.def"))
    assert result.returncode == 0
    assert "pass macro placement and orientation: 10 macros upright and placed by role" in result.stdout
    assert "pass control placement: u_render_engine.u_sequencer at (95, 10)" in result.stdout
    assert "11 passed, 0 failed" in result.stdout


def test_lane_2_bank_under_the_north_bank_fails(tmp_path):
    result = check(write_layout(tmp_path / "bank_in_column.def", moved("bank2", place=(55000, 66528))))
    assert result.returncode == 1
    assert "FAIL macro placement and orientation" in result.stdout
    assert "bank2 shares x 55.000 to 63.296 with bank0" in result.stdout
    assert "bank2 shares x 55.000 to 63.296 with bank1" in result.stdout


def test_flipped_lane_2_corner_turn_fails(tmp_path):
    result = check(write_layout(tmp_path / "flipped.def", moved("turn2", orientation="FN")))
    assert result.returncode == 1
    assert ("u_render_engine.g_lane[2].u_lane.u_corner_turn.u_ram.u_macro stands FN, expected N "
            "with its pins facing west") in result.stdout


def test_lane_2_off_the_centre_line_fails(tmp_path):
    result = check(write_layout(tmp_path / "raised.def", moved("turn2", place=(127696, 90000))))
    assert result.returncode == 1
    assert "turn2 centres at y 132.000, off the centre line at 108.540" in result.stdout


def test_stripes_short_of_the_east_end_fail(tmp_path):
    result = check(write_layout(tmp_path / "stripes_from_zero.def", stripe_origin=0))
    assert result.returncode == 1
    assert ("the stripes do not reach both ends of the die: 0.000 um free at the west end and 8.624 um "
            "at the east") in result.stdout


def test_levels_do_not_accept_each_other(tmp_path):
    two_lane = check(write_layout(tmp_path / "good.def"), level="render_engine")
    assert two_lane.returncode == 1
    assert "10 macros in the design, 8 expected" in two_lane.stdout
    assert "no placed cell of u_sequencer" in two_lane.stdout

    three_lane = check(ROOT / "tests" / "floorplan" / "flipped_macro.def")
    assert three_lane.returncode == 1
    assert "0 fakeram_256x128 instances match the bank2 pattern u_render_engine.g_lane" in three_lane.stdout
