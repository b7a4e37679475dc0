"""Spare check on the small case and on bad copies of it."""
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
CASE = ROOT / "tests" / "spares"


def run_check(layout=None, chains=None):
    """Run the check on the case, or on the given layout and chain listing, and return its result."""
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_spares.py"), "--def", str(layout or CASE / "case.def"),
         "--settings", str(CASE / "spares.toml"), "--level", "spare_case",
         "--chains", str(chains or CASE / "scan_chains.txt")],
        capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def bad_copy(tmp_path, edit):
    """Write an edited copy of the case and check that the edit changed it."""
    layout = (CASE / "case.def").read_text()
    changed = edit(layout)
    assert changed != layout
    path = tmp_path / "bad.def"
    path.write_text(changed)
    return path


def shift_module(layout, module, dx, dy=0):
    """Move every cell of a module by (dx, dy) in database units."""
    def shift(match):
        return f"- {match.group(1)} {match.group(2)} + FIXED ( {int(match.group(3)) + dx} {int(match.group(4)) + dy} )"
    return re.sub(rf"- ({module}_\S+) (\S+) \+ FIXED \( (-?\d+) (-?\d+) \)", shift, layout)


def test_case_passes():
    result = run_check()
    assert result.returncode == 0
    assert "pass spare count: 21 cells in 3 modules" in result.stdout
    assert "pass spare places:" in result.stdout
    assert "grid points up to 4.50 um from the lattice" in result.stdout
    assert "pass tied inputs: 24 of 24 inputs on their own module's tie nets, 6 tie nets" in result.stdout
    assert "pass open outputs: 15 logic outputs and 6 nets with spare pins, 3 flops in 1 chain" in result.stdout
    assert "pass coverage: farthest logic cell 25.0 um from a module" in result.stdout
    assert "6 passed, 0 failed" in result.stdout


def test_case_is_current(tmp_path):
    path = tmp_path / "case.def"
    subprocess.run([sys.executable, str(CASE / "make_case.py"), "--out", str(path)], check=True)
    assert path.read_text() == (CASE / "case.def").read_text()


def test_module_off_its_grid_point_fails(tmp_path):
    result = run_check(bad_copy(tmp_path, lambda layout: shift_module(layout, "spare_g01_00", 5000)))
    assert result.returncode == 1
    assert "FAIL spare places" in result.stdout
    assert "7 cells of spare_g01_00 lie beyond 3.0 um of its point (47.16, 26.16)" in result.stdout
    assert "pass spare count" in result.stdout


def test_module_in_the_pin_band_fails(tmp_path):
    result = run_check(bad_copy(tmp_path, lambda layout: shift_module(layout, "spare_g00_00", 4500)))
    assert result.returncode == 1
    assert "FAIL spare places" in result.stdout
    assert "spare_g00_00_tielo at (16.380, 25.920) lies in u_ram.u_macro pin band (west)" in result.stdout


def test_spare_not_fixed_fails(tmp_path):
    result = run_check(bad_copy(tmp_path, lambda layout: layout.replace(
        "spare_d00_bufx2_0 BUFx2_ASAP7_75t_L + FIXED", "spare_d00_bufx2_0 BUFx2_ASAP7_75t_L + PLACED")))
    assert result.returncode == 1
    assert "spare_d00_bufx2_0 is PLACED, not FIXED" in result.stdout


def test_spare_output_connected_fails(tmp_path):
    result = run_check(bad_copy(tmp_path, lambda layout: layout.replace(
        "( u_core._102_ Y ) ( u_core.count_reg_2 D )", "( u_core._102_ Y ) ( spare_d00_nand2x1_0 Y ) ( u_core.count_reg_2 D )")))
    assert result.returncode == 1
    assert "FAIL open outputs" in result.stdout
    assert "spare_d00_nand2x1_0 Y drives u_core._002_" in result.stdout


def test_input_on_another_modules_net_fails(tmp_path):
    def move(layout):
        layout = layout.replace("( spare_g00_00_tielo L ) ( spare_g00_00_invx1_0 A )", "( spare_g00_00_tielo L )")
        return layout.replace("( spare_g01_00_tielo L )", "( spare_g01_00_tielo L ) ( spare_g00_00_invx1_0 A )")
    result = run_check(bad_copy(tmp_path, move))
    assert result.returncode == 1
    assert "FAIL tied inputs" in result.stdout
    assert "spare_g00_00_invx1_0 A is on spare_g01_00_low, not on its own module's tie nets" in result.stdout
    assert "spare_g01_00_low holds 1 pin of other cells, such as spare_g00_00_invx1_0 A" in result.stdout


def test_input_left_open_fails(tmp_path):
    result = run_check(bad_copy(tmp_path, lambda layout: layout.replace(" ( spare_g00_00_aoi21x1_0 A2 )", "")))
    assert result.returncode == 1
    assert "FAIL tied inputs" in result.stdout
    assert "spare_g00_00_aoi21x1_0 A2 is left open" in result.stdout


def test_tie_net_without_its_tie_cell_fails(tmp_path):
    result = run_check(bad_copy(tmp_path, lambda layout: layout.replace("( spare_d00_tiehi H ) ", "")))
    assert result.returncode == 1
    assert "spare_d00_high is not driven by spare_d00_tiehi" in result.stdout


def test_missing_cell_type_fails(tmp_path):
    def remove(layout):
        layout = re.sub(r"    - spare_d00_aoi21x1_0 .*\n", "", layout)
        return re.sub(r" \( spare_d00_aoi21x1_0 \w+ \)", "", layout)
    result = run_check(bad_copy(tmp_path, remove))
    assert result.returncode == 1
    assert "FAIL spare count: 20 cells in 3 modules" in result.stdout
    assert "spare_d00 lacks 1 AOI21x1_ASAP7_75t_L" in result.stdout
    assert "pass tied inputs" in result.stdout


def test_missing_module_fails_count_and_coverage(tmp_path):
    def remove(layout):
        layout = re.sub(r"    - spare_g01_00_\w+ .*\n", "", layout)
        return re.sub(r"    - spare_g01_00_(low|high) .*\n", "", layout)
    result = run_check(bad_copy(tmp_path, remove))
    assert result.returncode == 1
    assert "spare_g01_00 at (47.2, 26.2) has no cells" in result.stdout
    assert "FAIL coverage: farthest logic cell 46.1 um from a module" in result.stdout


def test_spare_in_scan_chain_fails(tmp_path):
    listing = (CASE / "scan_chains.txt").read_text()
    chained = listing.replace("length 3", "length 4").replace("  u_core.count_reg_2\n",
                                                              "  u_core.count_reg_2\n  spare_g00_00_bufx2_0\n")
    assert chained != listing
    path = tmp_path / "scan_chains.txt"
    path.write_text(chained)
    result = run_check(chains=path)
    assert result.returncode == 1
    assert "FAIL open outputs" in result.stdout
    assert "the chain listing names 1 spare, such as spare_g00_00_bufx2_0" in result.stdout


def test_spare_on_a_clock_net_fails(tmp_path):
    def move(layout):
        layout = layout.replace(" ( spare_g01_00_invx1_1 A )", "")
        return layout.replace("( clkbuf_0_clk Y )", "( clkbuf_0_clk Y ) ( spare_g01_00_invx1_1 A )")
    result = run_check(bad_copy(tmp_path, move))
    assert result.returncode == 1
    assert "spare_g01_00_invx1_1 A is on clknet_0_clk, not on its own module's tie nets" in result.stdout
    assert "spare pins are on the clock net clknet_0_clk, driven by clkbuf_0_clk Y" in result.stdout


def test_slvt_share_over_the_limit_fails(tmp_path):
    result = run_check(bad_copy(tmp_path, lambda layout: re.sub(
        r"(- spare_\w+ \w+)_ASAP7_75t_L", r"\1_ASAP7_75t_SL", layout)))
    assert result.returncode == 1
    assert "FAIL SLVT share: 22 of 27 cells, 81.5% with 21 spares (21 SLVT)" in result.stdout


def test_missing_listing_fails(tmp_path):
    result = run_check(chains=tmp_path / "none.txt")
    assert result.returncode == 1
    assert "none.txt is missing" in result.stdout
