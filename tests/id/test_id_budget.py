"""ID budget's gate count and equivalent forms, on the settings and on bad copies of them."""
import os
import pathlib
import subprocess
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parents[2]
SETTINGS = ROOT / "flow" / "id_register.toml"
sys.path.insert(0, str(ROOT / "scripts"))

from id_budget import form_faults, form_label, module_supply, paper_gates, plan_differences, read_liberty  # noqa: E402

KIT_LIB = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"


def kit_libraries(corner):
    return [str(KIT_LIB / f"asap7sc7p5t_{group}_LVT_{corner}_nldm_{date}.lib.gz")
            for group, date in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120"))]


def run_budget(settings, inputs, slow=None, fast=None):
    """Run the budget with layout inputs that do not exist, which the early checks must fail before reading."""
    command = [sys.executable, str(ROOT / "scripts" / "id_budget.py"), "--level", "render_engine",
               "--settings", str(settings), "--spares", str(ROOT / "flow" / "spares.toml"),
               "--def", str(inputs / "final.def"), "--paths-ss", str(inputs / "paths_SS.txt"),
               "--paths-ff", str(inputs / "paths_FF.txt"), "--lib-ss", *(slow or [str(inputs / "SS.lib")]),
               "--lib-ff", *(fast or [str(inputs / "FF.lib")]), "--rc", str(inputs / "setRC.tcl"),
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


def test_equivalent_forms_give_their_gates_functions_in_the_kit_liberty():
    with open(SETTINGS, "rb") as handle:
        forms = tomllib.load(handle)["forms"]
    assert any(form_label(form) == "AOI22x1 + INVx1" for form in forms["AO22x1_ASAP7_75t_L"])
    masters = set(forms) | {gate["master"] for master_forms in forms.values() for form in master_forms
                            for gate in form["gates"]}
    for corner in ("SS", "FF"):
        cells = read_liberty(kit_libraries(corner), masters)
        for master, master_forms in forms.items():
            for form in master_forms:
                print(f"{corner}: {master} as {form_label(form)}")
                assert form_faults(master, form, cells) == []


def test_a_module_gives_its_own_masters_first_and_then_the_forms():
    with open(SETTINGS, "rb") as handle:
        settings = tomllib.load(handle)
    with open(ROOT / "flow" / "spares.toml", "rb") as handle:
        content = [master for master, count in tomllib.load(handle)["module"]["cells"] for _ in range(count)]
    _value, need = paper_gates(settings, "render_engine")
    supply = module_supply(content, need, settings["forms"])
    print(supply)
    assert supply["AO22x1_ASAP7_75t_L"] == {"direct": 1, "AOI22x1 + INVx1": 1}
    assert supply["OR2x2_ASAP7_75t_L"] == {"direct": 2, "AO22x1, tied": 0}
    assert supply["NAND2x1_ASAP7_75t_L"] == {"direct": 2}


def test_form_that_is_not_equivalent_stops_the_budget(tmp_path):
    text = SETTINGS.read_text()
    changed = text.replace('{ name = "inverse", master = "AOI22x1_ASAP7_75t_L"',
                           '{ name = "inverse", master = "OAI22x1_ASAP7_75t_L"', 1)
    assert changed != text
    settings = tmp_path / "id_register.toml"
    settings.write_text(changed)
    result = run_budget(settings, tmp_path, kit_libraries("SS"), kit_libraries("FF"))
    assert result.returncode == 1
    assert "FAIL: AO22x1_ASAP7_75t_L as OAI22x1 + INVx1 is not equivalent: at A1=1 A2=1 B1=0 B2=0" in result.stdout
    assert "equivalent forms give" not in result.stdout
    assert not (tmp_path / "budget.txt").exists()
