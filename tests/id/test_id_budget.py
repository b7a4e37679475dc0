"""ID budget's gate count against the plan, on the settings and on a bad copy of them."""
import pathlib
import subprocess
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parents[2]
SETTINGS = ROOT / "flow" / "id_register.toml"
sys.path.insert(0, str(ROOT / "scripts"))

from id_budget import paper_gates, plan_differences  # noqa: E402


def run_budget(settings, inputs):
    """Run the budget with layout inputs that do not exist, which the count check must fail before reading."""
    command = [sys.executable, str(ROOT / "scripts" / "id_budget.py"), "--level", "render_engine",
               "--settings", str(settings), "--spares", str(ROOT / "flow" / "spares.toml"),
               "--def", str(inputs / "final.def"), "--paths-ss", str(inputs / "paths_SS.txt"),
               "--paths-ff", str(inputs / "paths_FF.txt"), "--lib-ss", str(inputs / "SS.lib"),
               "--lib-ff", str(inputs / "FF.lib"), "--rc", str(inputs / "setRC.tcl"),
               "--out", str(inputs / "budget.txt")]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def test_budget_counts_the_gates_that_the_plan_wires():
    with open(SETTINGS, "rb") as handle:
        settings = tomllib.load(handle)
    expected = {
        "render_engine": {"NAND2x1_ASAP7_75t_L": 3, "NOR2x1_ASAP7_75t_L": 2, "AO22x1_ASAP7_75t_L": 5,
                          "OR2x2_ASAP7_75t_L": 4},
        "render_engine_l3": {"NAND2x1_ASAP7_75t_L": 3, "NOR2x1_ASAP7_75t_L": 2, "AND2x2_ASAP7_75t_L": 1,
                             "AO22x1_ASAP7_75t_L": 5, "OR2x2_ASAP7_75t_L": 5},
    }
    for level, gates in expected.items():
        value, need = paper_gates(settings, level)
        print(f"{level}: 0x{value:08X}, {sum(need.values())} gates {need}")
        assert need == gates
        assert plan_differences(settings, level, need) == []


def test_paper_mapping_that_drifts_from_the_plan_fails(tmp_path):
    text = SETTINGS.read_text()
    changed = text.replace('    ["AO22x1_ASAP7_75t_L", 1],\n', "", 1)
    assert changed != text
    settings = tmp_path / "id_register.toml"
    settings.write_text(changed)
    result = run_budget(settings, tmp_path)
    assert result.returncode == 1
    assert "14 gates" not in result.stdout and "13 gates with 4 revision AO22x1" in result.stdout
    assert "FAIL: the budget counts 4 AO22x1_ASAP7_75t_L and the plan (scripts/id_plan.py) 5" in result.stdout
    assert not (tmp_path / "budget.txt").exists()
