"""Liberty arc comparison on small views and on bad copies of them."""
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

VIEW = """library(block) {
  cell(block) {
    pin("ahb_addr[0]") {
      direction : input;
      capacitance : 0.8000;
      timing() {
        related_pin : "hclk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("380,381.5",\\
 "378.5,380.05");
        }
      }
    }
    pin("ahb_rdata[0]") {
      direction : output;
      timing() {
        related_pin : "hclk";
        timing_type : rising_edge;
        cell_rise(template_2) {
 values("250.0,251.0");
        }
      }
    }
    pin("tile_in_data[0]") {
      direction : input;
      capacitance : 0.5000;
    }
  }
}
"""


def run(tmp_path, before, after):
    first, second = tmp_path / "before.lib", tmp_path / "after.lib"
    first.write_text(before)
    second.write_text(after)
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "compare_liberty_arcs.py"), "--before", str(first),
                             "--after", str(second), "--out", str(tmp_path / "arcs.txt")], capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def test_equal_views_show_no_change(tmp_path):
    result = run(tmp_path, VIEW, VIEW)
    assert result.returncode == 0
    assert "largest change 0.00" in result.stdout


def test_moved_arc_is_reported(tmp_path):
    result = run(tmp_path, VIEW, VIEW.replace('"378.5,380.05"', '"378.5,381.30"'))
    assert result.returncode == 0
    assert "largest change 1.25 on ahb_addr[0] rise_constraint" in result.stdout


def test_missing_arc_fails(tmp_path):
    result = run(tmp_path, VIEW, VIEW.replace('timing_type : rising_edge;', 'timing_type : falling_edge;'))
    assert result.returncode == 1
    assert "FAIL" in result.stdout and "is only in one view" in result.stdout


def test_view_without_bus_arcs_fails(tmp_path):
    result = run(tmp_path, VIEW, VIEW.replace("ahb_", "bus_"))
    assert result.returncode == 1
    assert "FAIL" in result.stdout


def test_tables_of_other_sizes_compare_at_extremes(tmp_path):
    result = run(tmp_path, VIEW, VIEW.replace('values("250.0,251.0");', 'values("249.0,250.5,253.0");'))
    assert result.returncode == 0
    assert "largest change 2.00 on ahb_rdata[0] cell_rise (tables of 2 and 3 values, extremes compared)" in result.stdout
