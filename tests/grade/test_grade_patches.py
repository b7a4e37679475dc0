"""Exact application of the 1.1 GHz grade's patches on the ID register's copies"""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "apply_patch.py"
ID_RTL_PATCH = ROOT / "eco" / "rtl.patch"
ID_BENCH_PATCH = ROOT / "eco" / "tb_render_engine.patch"
GRADE_RTL_PATCH = ROOT / "eco" / "rtl_1100.patch"
GRADE_BENCH_PATCH = ROOT / "eco" / "tb_render_engine_1100.patch"


def apply(patch, out, *sources):
    command = [sys.executable, str(SCRIPT), str(patch), "--root", str(ROOT), "--out", str(out)]
    for source in sources:
        command += ["--source", source]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    print(result.stdout, result.stderr)
    return result


def written(folder):
    return sorted(str(path.relative_to(folder)) for path in folder.rglob("*") if path.is_file())


def id_copies(tmp_path):
    out = tmp_path / "id"
    assert apply(ID_RTL_PATCH, out).returncode == 0
    assert apply(ID_BENCH_PATCH, out).returncode == 0
    return out


def test_grade_rtl_on_id_copies(tmp_path):
    base = id_copies(tmp_path)
    out = tmp_path / "grade"
    result = apply(GRADE_RTL_PATCH, out, f"rtl/ahb_registers.sv={base}/rtl/ahb_registers.sv",
                   f"rtl/render_engine.sv={base}/rtl/render_engine.sv")
    assert result.returncode == 0
    assert written(out) == ["rtl/ahb_registers.sv", "rtl/output_stage.sv", "rtl/render_engine.sv"]
    top = (out / "rtl" / "render_engine.sv").read_text()
    assert "module render_engine #(" in top
    assert "metal_revision u_metal_revision" in top
    assert "assign image_out_data = output_beat;" in (out / "rtl" / "output_stage.sv").read_text()


def test_grade_rtl_on_released_copies_fails(tmp_path):
    # The grade's patch is made on the ID register's copies, so the released register interface
    # and top no longer match its context
    out = tmp_path / "grade"
    result = apply(GRADE_RTL_PATCH, out)
    assert result.returncode != 0
    assert not out.exists() or written(out) == []


def test_grade_bench_on_id_copy(tmp_path):
    base = id_copies(tmp_path)
    out = tmp_path / "grade"
    result = apply(GRADE_BENCH_PATCH, out, f"tb/tb_render_engine.sv={base}/tb/tb_render_engine.sv")
    assert result.returncode == 0
    assert written(out) == ["tb/tb_render_engine.sv"]


def test_grade_bench_on_released_bench_fails(tmp_path):
    out = tmp_path / "grade"
    result = apply(GRADE_BENCH_PATCH, out)
    assert result.returncode != 0
    assert not out.exists() or written(out) == []
