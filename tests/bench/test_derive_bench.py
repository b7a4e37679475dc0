"""Three-lane bench derivation check"""

import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "derive_bench.py"
SOURCE = ROOT / "tb" / "tb_render_engine.sv"
TARGET = ROOT / "tb" / "tb_render_engine_l3.sv"


def check(source, target):
    return subprocess.run([sys.executable, str(SCRIPT), "--check", "--source", str(source), "--target", str(target)],
                          capture_output=True, text=True, timeout=30)


def copies(tmp_path):
    source = tmp_path / "tb_render_engine.sv"
    target = tmp_path / "tb_render_engine_l3.sv"
    shutil.copy(SOURCE, source)
    shutil.copy(TARGET, target)
    return source, target


def test_committed_bench_is_current():
    result = check(SOURCE, TARGET)
    assert result.returncode == 0, result.stdout
    assert "is current" in result.stdout


def test_copies_are_current(tmp_path):
    source, target = copies(tmp_path)
    result = check(source, target)
    assert result.returncode == 0, result.stdout


def test_stale_limit(tmp_path):
    source, target = copies(tmp_path)
    text = target.read_text()
    assert text.count("PERIOD_LIMIT = 9000;") == 1
    target.write_text(text.replace("PERIOD_LIMIT = 9000;", "PERIOD_LIMIT = 9001;"))
    result = check(source, target)
    assert result.returncode == 1
    assert "is not derived" in result.stdout


def test_stale_after_source_change(tmp_path):
    source, target = copies(tmp_path)
    source.write_text(source.read_text() + "// changed after the derivation\n")
    result = check(source, target)
    assert result.returncode == 1
    assert "is not derived" in result.stdout


def test_missing_target(tmp_path):
    source, target = copies(tmp_path)
    target.unlink()
    result = check(source, target)
    assert result.returncode == 1


def test_change_no_longer_applies(tmp_path):
    source, target = copies(tmp_path)
    text = source.read_text()
    assert text.count("  localparam int PERIOD_LIMIT = 11520;\n") == 1
    source.write_text(text.replace("PERIOD_LIMIT = 11520;", "PERIOD_LIMIT = 11521;"))
    result = check(source, target)
    assert result.returncode == 1
    assert "occurs 0 times" in result.stdout


def test_change_applies_twice(tmp_path):
    source, target = copies(tmp_path)
    text = source.read_text()
    assert text.count("  render_engine dut (\n") == 1
    source.write_text(text + "\n  render_engine dut (\n")
    result = check(source, target)
    assert result.returncode == 1
    assert "occurs 2 times" in result.stdout
