"""Pin table comparison on the two-lane block's released table and a copy with one pin moved"""
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "compare_pin_tables.py"
TABLE = ROOT / "doc" / "pins.rst"


def run(released, new):
    return subprocess.run([sys.executable, str(SCRIPT), str(released), str(new)], capture_output=True, text=True)


def test_same_table_passes(tmp_path):
    copy = tmp_path / "pins.rst"
    copy.write_text(TABLE.read_text().replace("record release_1_2", "record other"))
    result = run(TABLE, copy)
    assert result.returncode == 0, result.stdout
    assert "PASS 0 differences" in result.stdout


def test_moved_pin_fails(tmp_path):
    lines = TABLE.read_text().splitlines(keepends=True)
    moved = [line.replace("9.468", "9.516") if line.startswith("tile_in_valid ") else line for line in lines]
    assert moved != lines
    copy = tmp_path / "pins.rst"
    copy.write_text("".join(moved))
    result = run(TABLE, copy)
    assert result.returncode == 1
    assert "tile_in_valid" in result.stdout


def test_empty_table_fails(tmp_path):
    copy = tmp_path / "pins.rst"
    copy.write_text("no table\n")
    assert run(TABLE, copy).returncode != 0
