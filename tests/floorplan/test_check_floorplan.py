"""Floorplan and scan check on bad layouts."""
import importlib.util
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]


def test_flipped_macro_and_misplaced_pin_fail():
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"),
         "--stage", "global", "--def", str(ROOT / "tests" / "floorplan" / "flipped_macro.def"),
         "--settings", str(ROOT / "flow" / "setup.tcl"), str(ROOT / "flow" / "floorplan.tcl")],
        capture_output=True, text=True)
    print(result.stdout)
    assert result.returncode == 1
    assert "FAIL macro placement and orientation" in result.stdout
    assert "g_lane[1].u_lane.u_corner_turn.u_ram.u_macro stands FS, expected N" in result.stdout
    assert "FAIL pin sides" in result.stdout
    assert "tile_in_data[5] is on the south edge, not the west" in result.stdout
    assert "pass M7 reservation" in result.stdout


def test_signal_wire_in_reserved_stripe_fails(tmp_path):
    layout = (ROOT / "tests" / "floorplan" / "flipped_macro.def").read_text()
    routed = layout.replace("( g_lane\\[0\\].u_lane.in_im\\[11\\]$_DFF_P_ SE ) + USE SIGNAL ;",
                            "( g_lane\\[0\\].u_lane.in_im\\[11\\]$_DFF_P_ SE ) + USE SIGNAL\n"
                            "      + ROUTED M7 ( 14000 20000 ) ( * 60000 ) ;")
    assert routed != layout
    path = tmp_path / "stripe_wire.def"
    path.write_text(routed)
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"),
         "--stage", "global", "--def", str(path),
         "--settings", str(ROOT / "flow" / "setup.tcl"), str(ROOT / "flow" / "floorplan.tcl")],
        capture_output=True, text=True)
    print(result.stdout)
    assert result.returncode == 1
    assert "FAIL M7 reservation" in result.stdout
    assert "signal net scan_en has a wire on M7 at x 14.000 in the reserved stripe at 12.288" in result.stdout


def load_check():
    spec = importlib.util.spec_from_file_location("check_floorplan", ROOT / "scripts" / "check_floorplan.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def test_scan_output_must_pass_the_scan_enable_gate():
    check = load_check()
    components = {"flop": {"master": "SDFHx1_ASAP7_75t_L"}, "gate": {"master": "AND2x2_ASAP7_75t_L"},
                  "buffer": {"master": "BUFx2_ASAP7_75t_L"}, "enable_buffer": {"master": "BUFx4_ASAP7_75t_L"}}
    net_of = {("flop", "QN"): "last", ("gate", "A"): "last", ("gate", "B"): "enable", ("gate", "Y"): "gated",
              ("buffer", "A"): "gated", ("buffer", "Y"): "port", ("PIN", "scan_out[0]"): "port",
              ("enable_buffer", "A"): "scan_en", ("enable_buffer", "Y"): "enable", ("PIN", "scan_en"): "scan_en"}
    driver = {"last": ("flop", "QN", "SDFHx1_ASAP7_75t_L"), "gated": ("gate", "Y", "AND2x2_ASAP7_75t_L"),
              "port": ("buffer", "Y", "BUFx2_ASAP7_75t_L"), "enable": ("enable_buffer", "Y", "BUFx4_ASAP7_75t_L"),
              "scan_en": ("PIN", "scan_en", "")}
    assert check.chain_end(0, components, net_of, driver) == ("flop", "QN")

    # Drive the port buffer straight from the flop, as an ungated chain would
    net_of[("buffer", "A")] = "last"
    assert check.chain_end(0, components, net_of, driver) is None


def test_die_off_the_frozen_outline_fails(tmp_path):
    layout = (ROOT / "tests" / "floorplan" / "flipped_macro.def").read_text()
    grown = layout.replace("DIEAREA ( 0 0 ) ( 191160 184680 ) ;", "DIEAREA ( 0 0 ) ( 192000 186300 ) ;")
    assert grown != layout
    path = tmp_path / "grown_die.def"
    path.write_text(grown)
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"),
         "--stage", "global", "--def", str(path),
         "--settings", str(ROOT / "flow" / "setup.tcl"), str(ROOT / "flow" / "floorplan.tcl")],
        capture_output=True, text=True)
    print(result.stdout)
    assert result.returncode == 1
    assert "FAIL outline: 192.000 x 186.300 um, 35769.6 um2" in result.stdout
    assert "die area 35769.6 um2 is above 35700" in result.stdout
    assert "die (0.000 0.000) (192.000 186.300) is not the fixed outline" in result.stdout
    assert "stands at (46.481 98.496), not at its fixed (46.576 100.128)" in result.stdout


def test_second_of_two_power_straps_in_a_reserved_stripe_fails(tmp_path):
    layout = (ROOT / "tests" / "floorplan" / "flipped_macro.def").read_text()
    straps = ("SPECIALNETS 1 ;\n"
              "    - VDD ( * VDD ) + USE POWER\n"
              "      + ROUTED M7 544 + SHAPE STRIPE ( 8000 3904 ) ( 8000 180000 )\n"
              "      NEW M7 544 + SHAPE STRIPE ( 14000 3904 ) ( 14000 180000 ) ;\n"
              "END SPECIALNETS\n\nNETS 1 ;")
    powered = layout.replace("NETS 1 ;", straps)
    assert powered != layout
    path = tmp_path / "strap_in_stripe.def"
    path.write_text(powered)
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"),
         "--stage", "global", "--def", str(path),
         "--settings", str(ROOT / "flow" / "setup.tcl"), str(ROOT / "flow" / "floorplan.tcl")],
        capture_output=True, text=True)
    print(result.stdout)
    assert result.returncode == 1
    assert "VDD strap on M7 at x 13.728 lies in the reserved stripe at 12.288" in result.stdout
