"""Area breakdown on a small layout and on bad copies of it."""
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent
KIT_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_256x32.lef",
            "fakeram_256x128.lef"]


def run_breakdown(tmp_path, layout, picture=False):
    """Run the breakdown on a layout with the kit's LEFs, and return its result."""
    lef_dir = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lef"
    command = [sys.executable, str(ROOT / "scripts" / "area_breakdown.py"), "--def", str(layout),
               "--lef", *(str(lef_dir / name) for name in KIT_LEFS), "--record", "block",
               "--table", str(tmp_path / "table.rst")]
    if picture:
        command += ["--picture", str(tmp_path / "regions.png"), "--width", "400"]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def bad_copy(tmp_path, old, new):
    """Write a copy of the small layout with one edit, and check that the edit changed it."""
    text = (HERE / "block.def").read_text()
    assert old in text
    path = tmp_path / "bad.def"
    path.write_text(text.replace(old, new))
    return path


def test_small_layout_adds_up(tmp_path):
    result = run_breakdown(tmp_path, HERE / "block.def", picture=True)
    assert result.returncode == 0

    # Rows 164 x 250 + 4 x 600 sites, two 8.36 x 42 um macros, the rest of the 32.4 x 45.36 um core halos
    assert ("rows 632.8 um2 = cells 1.1 + empty 631.7 um2; core 1469.7 um2 = macros 702.2 + halos 134.7 + "
            "rows 632.8 um2") in result.stdout

    # The flattened inverter drives the tile buffer's register, and the other is driven by it
    assert "tile buffer: 1 by name about (19, 10) um, 2 through the nets about (20, 7) um" in result.stdout
    assert "logic cells by the cells they drive: 1, 0.0 um2" in result.stdout
    assert "logic cells by the cells that drive them: 1, 0.0 um2" in result.stdout

    # The 5 x 2.76 um control region splits the channel, and a stripe covers 2.614 um of the tile buffer's strip
    table = (tmp_path / "table.rst").read_text()
    assert ("   * - channel 1, in south_control\n     - 17.000 to 24.040\n     - 13.8\n     - 0.0\n     - 13.8\n"
            "     - 0.3%\n") in table
    assert ("   * - pin-edge strips, tile buffer\n     - 4.320 to 17.000\n     - 135.7\n     - 0.1\n     - 135.6\n"
            "     - 0.1%\n     - 109.7\n") in table
    assert "   * - **spare cells (0 taken by a change)**\n     - 1\n" in table
    assert (tmp_path / "regions.png").read_bytes()[:8] == b"\x89PNG\r\n\x1a\n"


def test_cell_outside_core_fails(tmp_path):
    result = run_breakdown(tmp_path, HERE / "cell_outside_core.def")
    assert result.returncode == 1
    assert ("FAIL: 1 instances lie outside the core (4.320, 2.160) to (36.720, 47.520): _000002_ at (19.980, 1.080)"
            in result.stdout)
    assert not (tmp_path / "table.rst").exists()


def test_unknown_master_fails(tmp_path):
    layout = bad_copy(tmp_path, "hold1 BUFx2_ASAP7_75t_L", "hold1 BUFx2_ASAP7_75t_Q")
    result = run_breakdown(tmp_path, layout)
    assert result.returncode == 1
    assert "FAIL: 1 masters are in no LEF: BUFx2_ASAP7_75t_Q" in result.stdout


def test_overlapping_rows_fail(tmp_path):
    row = "ROW ROW_1 asap7sc7p5t 4320 46440 N DO 600 BY 4 STEP 54 270 ;\n"
    layout = bad_copy(tmp_path, row, row + "ROW ROW_2 asap7sc7p5t 4320 47250 N DO 600 BY 1 STEP 54 270 ;\n")
    result = run_breakdown(tmp_path, layout)
    assert result.returncode == 1
    assert ("FAIL: the regions hold 632.8 um2 of rows and the ROW statements 641.5 um2, so rows overlap each other "
            "or a macro") in result.stdout


def test_cell_on_macro_fails(tmp_path):
    layout = bad_copy(tmp_path, "output1 BUFx2_ASAP7_75t_L + PLACED ( 14310 20250 )",
                      "output1 BUFx2_ASAP7_75t_L + PLACED ( 8000 20250 )")
    result = run_breakdown(tmp_path, layout)
    assert result.returncode == 1
    assert "FAIL: 0.1 um2 of the 1.1 um2 of cells stand off the rows" in result.stdout


def test_overlapping_cells_fail(tmp_path):
    layout = bad_copy(tmp_path, "_000001_ INVx1_ASAP7_75t_L + PLACED ( 19440 10260 )",
                      "_000001_ INVx1_ASAP7_75t_L + PLACED ( 18090 10260 )")
    result = run_breakdown(tmp_path, layout)
    assert result.returncode == 1
    assert ("FAIL: 1 pairs of instances overlap, so their area counts twice: u_tile_buffer.beat[0]$_DFF_P_ and "
            "_000001_") in result.stdout


def test_overlapping_macros_fail(tmp_path):
    layout = bad_copy(tmp_path, "u_detect_accumulate.u_ram.u_macro fakeram7_256x32 + FIXED ( 28360 3240 ) N",
                      "u_detect_accumulate.u_ram.u_macro fakeram7_256x32 + FIXED ( 8360 3240 ) N")
    result = run_breakdown(tmp_path, layout)
    assert result.returncode == 1
    assert ("FAIL: 3 pairs of instances overlap, so their area counts twice: u_tile_buffer.u_ping0.u_macro and "
            "u_detect_accumulate.u_ram.u_macro") in result.stdout
    assert "do not add up to the core's 1469.7 um2, so macros overlap" in result.stdout
