"""Exact patch application on the ECO patches"""

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "apply_patch.py"
DERIVE = ROOT / "scripts" / "derive_bench.py"
RTL_PATCH = ROOT / "eco" / "rtl.patch"
BENCH_PATCH = ROOT / "eco" / "tb_render_engine.patch"
L3_PATCH = ROOT / "eco" / "tb_render_engine_l3.patch"
LANES_TWO = "  localparam logic [3:0] ID_LANES = 4'd2;\n"
LANES_THREE = "  localparam logic [3:0] ID_LANES = 4'd3;\n"


def apply(patch, out, *sources):
    command = [sys.executable, str(SCRIPT), str(patch), "--root", str(ROOT), "--out", str(out)]
    for source in sources:
        command += ["--source", source]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    print(result.stdout, result.stderr)
    return result


def written(folder):
    return sorted(str(path.relative_to(folder)) for path in folder.rglob("*") if path.is_file())


def bad_copy(tmp_path, patch, old, new):
    text = patch.read_text()
    assert text.count(old) == 1
    bad = tmp_path / patch.name
    bad.write_text(text.replace(old, new))
    return bad


def derive_three_lane(tmp_path):
    """Patch the two-lane bench and derive the three-lane copy from it, as make eco-bench does."""
    result = apply(BENCH_PATCH, tmp_path / "bench")
    assert result.returncode == 0
    derived = tmp_path / "derived" / "tb_render_engine_l3.sv"
    derived.parent.mkdir(parents=True)
    subprocess.run([sys.executable, str(DERIVE), "--source", str(tmp_path / "bench" / "tb" / "tb_render_engine.sv"),
                    "--target", str(derived)], check=True, capture_output=True, timeout=30)
    return derived


# Patches as committed

def test_rtl_patch_applies(tmp_path):
    out = tmp_path / "out"
    result = apply(RTL_PATCH, out)
    assert result.returncode == 0
    assert written(out) == ["rtl/ahb_registers.sv", "rtl/render_engine.sv"]
    registers = (out / "rtl" / "ahb_registers.sv").read_text()
    assert "assign hit_id = ahb_addr == 16'h000c;" in registers
    assert "hit_control || hit_status || hit_shift || hit_id || hit_eigenvalue" in registers


def test_bench_patches_apply(tmp_path):
    derived = derive_three_lane(tmp_path)
    two_lane = (tmp_path / "bench" / "tb" / "tb_render_engine.sv").read_text()
    assert two_lane.count(LANES_TWO) == 1
    assert "localparam logic [15:0] ID = 16'h000C;" in two_lane

    out = tmp_path / "out"
    result = apply(L3_PATCH, out, f"tb/tb_render_engine_l3.sv={derived}")
    assert result.returncode == 0
    assert written(out) == ["tb/tb_render_engine_l3.sv"]
    three_lane = (out / "tb" / "tb_render_engine_l3.sv").read_text()
    assert three_lane == derived.read_text().replace(LANES_TWO, LANES_THREE)
    assert "  render_engine_l3 dut (\n" in three_lane
    assert "  localparam int PERIOD_LIMIT = 9000;\n" in three_lane


def test_second_application_leaves_copies(tmp_path):
    out = tmp_path / "out"
    assert apply(RTL_PATCH, out).returncode == 0
    result = apply(RTL_PATCH, out)
    assert result.returncode == 0
    assert result.stdout.count(", unchanged") == 2


# Bad patches: each fails with exit 1 and writes nothing

BAD_RTL_PATCHES = {
    "hunk offset by a line": ("@@ -124,6 +127,7 @@", "@@ -125,6 +128,7 @@", "does not match line"),
    "new side offset": ("@@ -124,6 +127,7 @@", "@@ -124,6 +128,7 @@", "gives new line 128"),
    "changed context": ("   logic       hit_shift;\n", "   logic       hit_shift ;\n", "does not match line"),
    "changed removed line": ("-module ahb_registers (\n", "-module ahb_registers(\n", "does not match line"),
    "count too large": ("@@ -124,6 +127,7 @@", "@@ -124,7 +127,8 @@", "not a line of a hunk"),
    "count too small": ("@@ -124,6 +127,7 @@", "@@ -124,5 +127,6 @@", "unexpected text between hunks"),
    "count too small before a blank context line": ("@@ -135,6 +139,7 @@", "@@ -135,5 +139,6 @@",
                                                    "beyond the counts"),
    "count beyond the last hunk": ("@@ -94,7 +94,14 @@", "@@ -94,7 +94,15 @@", "counts of its header do not match"),
    "missing second file": ("--- a/rtl/render_engine.sv\n+++ b/rtl/render_engine.sv\n",
                            "--- a/rtl/render_engine_top.sv\n+++ b/rtl/render_engine_top.sv\n", "No such file"),
}


@pytest.mark.parametrize("name", BAD_RTL_PATCHES)
def test_bad_rtl_patch_fails(tmp_path, name):
    old, new, message = BAD_RTL_PATCHES[name]
    out = tmp_path / "out"
    result = apply(bad_copy(tmp_path, RTL_PATCH, old, new), out)
    assert result.returncode == 1
    assert result.stdout.startswith("FAIL")
    assert message in result.stdout
    assert not out.exists() or written(out) == []


def test_bad_bench_patch_fails(tmp_path):
    out = tmp_path / "out"
    bad = bad_copy(tmp_path, BENCH_PATCH, "@@ -857,6 +904,7 @@", "@@ -858,6 +905,7 @@")
    result = apply(bad, out)
    assert result.returncode == 1
    assert "does not match line" in result.stdout
    assert not out.exists()


def test_three_lane_patch_on_released_bench_fails(tmp_path):
    out = tmp_path / "out"
    result = apply(L3_PATCH, out)
    assert result.returncode == 1
    assert "does not match line 29" in result.stdout
    assert not out.exists()


def test_three_lane_patch_offset_fails(tmp_path):
    derived = derive_three_lane(tmp_path)
    out = tmp_path / "out"
    bad = bad_copy(tmp_path, L3_PATCH, "@@ -29 +29 @@", "@@ -30 +30 @@")
    result = apply(bad, out, f"tb/tb_render_engine_l3.sv={derived}")
    assert result.returncode == 1
    assert "does not match line 30" in result.stdout
    assert not out.exists()


def test_failure_keeps_earlier_copies(tmp_path):
    out = tmp_path / "out"
    assert apply(RTL_PATCH, out).returncode == 0
    before = {name: (out / name).read_bytes() for name in written(out)}
    (out / "rtl" / "render_engine.sv").write_text("stale copy\n")
    bad = bad_copy(tmp_path, RTL_PATCH, "   logic       hit_shift;\n", "   logic       hit_shift ;\n")
    result = apply(bad, out)
    assert result.returncode == 1
    assert (out / "rtl" / "ahb_registers.sv").read_bytes() == before["rtl/ahb_registers.sv"]
    assert (out / "rtl" / "render_engine.sv").read_text() == "stale copy\n"
