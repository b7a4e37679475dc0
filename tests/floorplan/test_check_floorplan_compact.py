"""Floorplan check of the compact level on small layouts"""
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
PREFIX = "u_render_engine."
DIE = (159732, 186300)

# Macros of the compact outline: instance, master, lower left corner in nm, orientation
MACROS = {
    "ping0": ("u_tile_buffer.u_ping0.u_macro", "fakeram7_256x32", (4320, 136080), "FN"),
    "ping1": ("u_tile_buffer.u_ping1.u_macro", "fakeram7_256x32", (4320, 8160), "FN"),
    "spectrum": ("u_mask_spectrum.u_ram.u_macro", "fakeram_256x128", (4320, 51120), "FN"),
    "bank0": ("g_lane[0].u_lane.u_kernel_multiplier.u_bank.u_macro", "fakeram_256x128", (37040, 100128), "N"),
    "turn0": ("g_lane[0].u_lane.u_corner_turn.u_ram.u_macro", "fakeram_256x128", (94760, 100128), "N"),
    "bank1": ("g_lane[1].u_lane.u_kernel_multiplier.u_bank.u_macro", "fakeram_256x128", (37040, 2160), "N"),
    "turn1": ("g_lane[1].u_lane.u_corner_turn.u_ram.u_macro", "fakeram_256x128", (94760, 2160), "N"),
    "accumulator": ("u_detect_accumulate.u_ram.u_macro", "fakeram_256x128", (138692, 51120), "N"),
}
SIZES = {"fakeram7_256x32": (8360, 42000), "fakeram_256x128": (16720, 84000)}
FLOPS = ["g_lane[1].u_lane.in_first$_DFFE_PP_", "g_lane[0].u_lane.in_im[0]$_DFF_P_",
         "u_detect_accumulate.total[0]$_DFF_P_"]
CONTROL = {"u_sequencer.u_next": (70000, 10000), "u_ahb_registers.u_decode": (75000, 12000)}

# Ports by edge, with their place along it in nm
PINS = [("tile_in_valid", "INPUT", "west", 60000), ("tile_in_data[5]", "INPUT", "west", 120000),
        ("image_out_valid", "OUTPUT", "east", 60000), ("image_out_data[0]", "OUTPUT", "east", 70000),
        ("ahb_sel", "INPUT", "south", 60000), ("clk", "INPUT", "south", 50000),
        ("scan_en", "INPUT", "south", 45000), ("scan_out[0]", "OUTPUT", "south", 100000)]

# A BUFx16f is 1.188 x 0.270 um, so 33,300 of them fill 10,681 um2, which with the macros takes the
# 27,496 um2 core past 72%, and 32,900 leave it at 71.6%
FILL_MASTER = "BUFx16f_ASAP7_75t_L"


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def write_layout(path, filler_count=0, die=DIE):
    """Write a cut-down placed DEF of the compact level, with filler_count extra cells."""
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN render_engine_compact ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {die[0]} {die[1]} ) ;"]

    # Mark the core with a row in its south-west and one in its north-east corner, clear of the macros
    lines += ["ROW ROW_0 asap7sc7p5t 4320 2160 N DO 580 BY 1 STEP 54 0 ;",
              "ROW ROW_673 asap7sc7p5t 123120 183870 FS DO 598 BY 1 STEP 54 0 ;", ""]

    # Place the macros, the flops, the control cells and the extra cells
    components = []
    for name, master, (x, y), orientation in MACROS.values():
        components.append(f"    - {escape(PREFIX + name)} {master} + FIXED ( {x} {y} ) {orientation} ;")
    for index, name in enumerate(FLOPS):
        components.append(f"    - {escape(PREFIX + name)} SDFHx1_ASAP7_75t_L + PLACED ( {70000 + 2000 * index} 95000 ) N ;")
    for name, (x, y) in CONTROL.items():
        components.append(f"    - {PREFIX + name} AND2x2_ASAP7_75t_L + PLACED ( {x} {y} ) N ;")
    for index in range(filler_count):
        components.append(f"    - extra_{index} {FILL_MASTER} + PLACED ( 70000 92000 ) N ;")
    lines += [f"COMPONENTS {len(components)} ;"] + components + ["END COMPONENTS", ""]

    # Put each port on its edge and the supplies on M9
    pins = []
    for name, direction, edge, along in PINS:
        x, y = {"west": (12, along), "east": (die[0] - 12, along), "south": (along, 12)}[edge]
        layer = "M5" if edge == "south" else "M4"
        pins.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n"
                    f"      + PORT\n        + LAYER {layer} ( -12 -12 ) ( 12 12 )\n        + PLACED ( {x} {y} ) N ;")
    for net, use, x in (("VDD", "POWER", 20000), ("VSS", "GROUND", 30000)):
        pins.append(f"    - {net} + NET {net} + SPECIAL + DIRECTION INOUT + USE {use}\n"
                    f"      + PORT\n        + LAYER M9 ( -800 -90000 ) ( 800 90000 )\n        + FIXED ( {x} 93150 ) N ;")
    lines += [f"PINS {len(pins)} ;"] + pins + ["END PINS", ""]

    # Reserve the M7 stripes from the west edge and keep a strip free along each macro's pin edge
    blockages = []
    x = 0
    while x + 4096 <= die[0]:
        blockages.append(f"    - LAYER M7 RECT ( {x} 0 ) ( {x + 4096} {die[1]} ) ;")
        x += 12288
    for name, master, (x, y), orientation in MACROS.values():
        width, height = SIZES[master]
        left = x + width if orientation == "FN" else x - 4320
        blockages.append(f"    - PLACEMENT + SOFT RECT ( {left} {y} ) ( {left + 4320} {y + height} ) ;")
    lines += [f"BLOCKAGES {len(blockages)} ;"] + blockages + ["END BLOCKAGES", ""]

    # Draw one strap of each supply on M8 and M9
    lines += ["SPECIALNETS 2 ;"]
    for net, x in (("VDD", 20000), ("VSS", 30000)):
        lines += [f"    - {net} ( * {net} ) + USE {'POWER' if net == 'VDD' else 'GROUND'}",
                  f"      + ROUTED M9 1600 + SHAPE STRIPE ( {x} 2160 ) ( {x} 184140 )",
                  f"      NEW M8 1600 + SHAPE STRIPE ( 4320 {x} ) ( 155412 {x} ) ;"]
    lines += ["END SPECIALNETS", ""]

    # Tie every scan enable to scan_en and leave each chain unstitched, its scan input on its own output
    enables = " ".join(f"( {escape(PREFIX + name)} SE )" for name in FLOPS)
    nets = [f"    - scan_en ( PIN scan_en ) {enables} + USE SIGNAL ;"]
    for index, name in enumerate(FLOPS):
        nets.append(f"    - loop{index} ( {escape(PREFIX + name)} QN ) ( {escape(PREFIX + name)} SI ) + USE SIGNAL ;")
    lines += [f"NETS {len(nets)} ;"] + nets + ["END NETS", "", "END DESIGN", ""]
    path.write_text("\n".join(lines))
    return path


def check(path, level="render_engine_compact"):
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), "--level", level,
         "--stage", "global", "--def", str(path),
         "--settings", str(ROOT / "flow" / "setup.tcl"), str(ROOT / "flow" / "floorplan.tcl")],
        capture_output=True, text=True)
    print(result.stdout)
    return result


def test_compact_layout_passes(tmp_path):
    result = check(write_layout(tmp_path / "good.def"))
    assert result.returncode == 0
    assert "pass outline: 159.732 x 186.300 um, 29758.1 um2, aspect 1.166" in result.stdout
    assert "floorplan stops above 64% at the start" in result.stdout
    assert "pass M7 reservation: 13 stripes of 4.096 um every 12.288 um, 33.3%" in result.stdout
    assert "11 passed, 0 failed" in result.stdout


def test_compact_layout_under_its_placed_ceiling_passes(tmp_path):
    result = check(write_layout(tmp_path / "nearly_full.def", filler_count=32900))
    assert result.returncode == 0
    assert "pass utilization: 71.6% of a 27496 um2 core" in result.stdout


def test_compact_layout_above_its_placed_ceiling_fails(tmp_path):
    result = check(write_layout(tmp_path / "full.def", filler_count=33300))
    assert result.returncode == 1
    assert "FAIL utilization: 72.1% of a 27496 um2 core" in result.stdout
    assert "cells and macros fill 72.1% of the core, not under 72%" in result.stdout
    assert "10 passed, 1 failed" in result.stdout


def test_compact_die_wider_than_its_area_goal_fails(tmp_path):
    result = check(write_layout(tmp_path / "wide.def", die=(163840, 186300)))
    assert result.returncode == 1
    assert "FAIL outline" in result.stdout


def test_compact_layout_fails_as_the_two_lane_level(tmp_path):
    result = check(write_layout(tmp_path / "good.def"), level="render_engine")
    assert result.returncode == 1
    assert "FAIL outline" in result.stdout
    assert "no placed cell of u_sequencer" in result.stdout
