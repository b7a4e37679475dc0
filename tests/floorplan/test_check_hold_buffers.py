"""Hold buffer count check on small layouts"""

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "check_hold_buffers.py"


def write_def(path, names):
    lines = ["VERSION 5.8 ;", f"COMPONENTS {len(names)} ;"]
    lines += [f"    - {name} BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;" for name in names]
    lines += ["END COMPONENTS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")


def run(def_path, limit):
    return subprocess.run([sys.executable, str(SCRIPT), "--def", str(def_path), "--max", str(limit)],
                          capture_output=True, text=True)


def test_within_limit(tmp_path):
    layout = tmp_path / "ok.def"
    write_def(layout, ["hold1", "hold22", "holder", "rebuffer3"])
    result = run(layout, 2)
    assert result.returncode == 0, result.stdout
    assert "hold buffers: 2" in result.stdout


def test_over_limit(tmp_path):
    layout = tmp_path / "many.def"
    write_def(layout, ["hold1", "hold2", "hold3"])
    result = run(layout, 2)
    assert result.returncode == 1
    assert "FAIL hold buffers: 3" in result.stdout


def test_no_components(tmp_path):
    layout = tmp_path / "empty.def"
    layout.write_text("VERSION 5.8 ;\nEND DESIGN\n")
    result = run(layout, 400)
    assert result.returncode == 1


def test_count_kept_from_base(tmp_path):
    base, layout = tmp_path / "base.def", tmp_path / "eco.def"
    write_def(base, ["hold1", "hold2"])
    write_def(layout, ["hold1", "hold2", "spare_d00_bufx2_0"])
    result = subprocess.run([sys.executable, str(SCRIPT), "--def", str(layout), "--max", "4", "--base", str(base)],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout
    assert "PASS hold buffers: 2 (at most 4, and 2 as in" in result.stdout


def test_count_changed_from_base_fails(tmp_path):
    base, layout = tmp_path / "base.def", tmp_path / "eco.def"
    write_def(base, ["hold1", "hold2"])
    write_def(layout, ["hold1", "hold2", "hold3"])
    result = subprocess.run([sys.executable, str(SCRIPT), "--def", str(layout), "--max", "4", "--base", str(base)],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "FAIL hold buffers: 3 (at most 4, and 2 as in" in result.stdout
