"""Boundary comparison on a moved pin, a moved strap and a changed obstruction."""
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent


def compare(lef, def_file):
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "compare_boundary.py"),
         "--lef", str(HERE / "released.lef"), str(lef), "--def", str(HERE / "released.def"), str(def_file)],
        capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def test_equal_boundary_passes():
    result = compare(HERE / "released.lef", HERE / "released.def")
    assert result.returncode == 0
    assert "PASS boundary: 0 differences" in result.stdout


def test_new_obstruction_passes(tmp_path):
    lef = tmp_path / "obstructed.lef"
    lef.write_text((HERE / "released.lef").read_text().replace("RECT 0 0 20 20 ;", "RECT 0 0 20 10 ;"))
    result = compare(lef, HERE / "released.def")
    assert result.returncode == 0


def test_moved_pin_fails(tmp_path):
    lef = tmp_path / "moved_pin.lef"
    lef.write_text((HERE / "released.lef").read_text().replace("RECT 9.976 0 10.024 0.5 ;", "RECT 10.976 0 11.024 0.5 ;"))
    result = compare(lef, HERE / "released.def")
    assert result.returncode == 1
    assert "FAIL abstract pins and supply straps" in result.stdout
    assert "pin ahb_addr[0] differs in its shapes or use" in result.stdout


def test_moved_strap_and_pin_order_fail(tmp_path):
    def_file = tmp_path / "moved_strap.def"
    text = (HERE / "released.def").read_text()
    text = text.replace("( 8000 0 ) ( 8000 20000 )", "( 9000 0 ) ( 9000 20000 )")
    text = text.replace("+ PLACED ( 10000 250 ) N ;", "+ PLACED ( 11000 250 ) N ;")
    def_file.write_text(text)
    result = compare(HERE / "released.lef", def_file)
    assert result.returncode == 1
    assert "FAIL supply grid" in result.stdout
    assert "FAIL pins and pin order" in result.stdout
