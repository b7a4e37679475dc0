"""Spare check with the ECO plan on the small ECO and on bad copies of it."""
import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
CASE = ROOT / "tests" / "id"
SPARES = ROOT / "tests" / "spares"


def run_check(layout=None, plan=CASE / "plan.json"):
    """Run the spare check on the ECO case, or on the given layout and plan, and return its result."""
    command = [sys.executable, str(ROOT / "scripts" / "check_spares.py"), "--def", str(layout or CASE / "after.def"),
               "--settings", str(SPARES / "spares.toml"), "--level", "spare_case",
               "--chains", str(SPARES / "scan_chains.txt")]
    if plan:
        command += ["--plan", str(plan)]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def bad_copy(tmp_path, edit, name="after.def"):
    """Write an edited copy of a case file and check that the edit changed it."""
    text = (CASE / name).read_text()
    changed = edit(text)
    assert changed != text
    path = tmp_path / f"bad_{name}"
    path.write_text(changed)
    return path


def test_eco_case_passes_with_its_plan():
    result = run_check()
    assert result.returncode == 0
    assert "plan " in result.stdout and "2 spares used, with 5 pins connected" in result.stdout
    assert "pass tied inputs: 21 of 21 inputs on their own module's tie nets, 6 tie nets" in result.stdout
    assert "pass open outputs: 13 logic outputs and 9 nets with spare pins" in result.stdout
    assert "pass used spares: 2 spares of the plan in 1 module, 5 of 5 pins as planned, 0 other spares wired" \
        in result.stdout
    assert "spare_d00                    2  INVx1 1, NAND2x1 1" in result.stdout
    assert "7 passed, 0 failed" in result.stdout


def test_case_before_the_eco_passes_without_a_plan():
    result = run_check(CASE / "before.def", plan=None)
    assert result.returncode == 0
    assert "6 passed, 0 failed" in result.stdout


def test_eco_case_fails_without_its_plan():
    result = run_check(plan=None)
    assert result.returncode == 1
    assert "spare_d00_nand2x1_0 A is on u_core.count_0, not on its own module's tie nets" in result.stdout
    assert "spare_d00_invx1_0 Y drives id_out" in result.stdout
    assert "4 passed, 2 failed" in result.stdout


def test_spare_wired_outside_the_plan_fails(tmp_path):
    def wire(layout):
        layout = layout.replace("( spare_d00_aoi21x1_0 B ) ( spare_d00_bufx2_0 A )", "( spare_d00_aoi21x1_0 B )")
        return layout.replace("( u_core._101_ B )", "( u_core._101_ B ) ( spare_d00_bufx2_0 A )")
    result = run_check(bad_copy(tmp_path, wire))
    assert result.returncode == 1
    assert "FAIL used spares: 2 spares of the plan in 1 module, 5 of 5 pins as planned, 1 other spare wired" \
        in result.stdout
    assert "spare_d00_bufx2_0 is wired but not in the plan: A on u_core.count_1" in result.stdout
    assert "FAIL tied inputs" in result.stdout


def test_used_spare_wired_against_the_plan_fails(tmp_path):
    def swap(layout):
        layout = layout.replace("( u_core._101_ A ) ( spare_d00_nand2x1_0 A )", "( u_core._101_ A )")
        return layout.replace("( u_core._101_ B )", "( u_core._101_ B ) ( spare_d00_nand2x1_0 A )")
    result = run_check(bad_copy(tmp_path, swap))
    assert result.returncode == 1
    assert "FAIL used spares: 2 spares of the plan in 1 module, 4 of 5 pins as planned" in result.stdout
    assert "spare_d00_nand2x1_0 A is on u_core.count_1, where the plan puts it on u_core.count_0" in result.stdout
    assert "pass tied inputs" in result.stdout


def test_used_spare_output_left_open_fails(tmp_path):
    result = run_check(bad_copy(tmp_path, lambda layout: layout.replace("( spare_d00_invx1_0 Y ) ", "")))
    assert result.returncode == 1
    assert "spare_d00_invx1_0 Y is on no net, where the plan puts it on id_out" in result.stdout


def test_plan_with_a_missing_spare_fails(tmp_path):
    def rename(text):
        plan = json.loads(text)
        plan["gates"][1]["spare"] = "spare_d00_invx1_7"
        return json.dumps(plan)
    result = run_check(plan=bad_copy(tmp_path, rename, "plan.json"))
    assert result.returncode == 1
    assert "gate out takes spare_d00_invx1_7, which is not a spare of the layout" in result.stdout
    assert "spare_d00_invx1_0 is wired but not in the plan: A on id_flip, Y drives id_out" in result.stdout


def test_plan_of_another_level_fails(tmp_path):
    result = run_check(plan=bad_copy(tmp_path, lambda text: text.replace('"spare_case"', '"render_engine"'), "plan.json"))
    assert result.returncode == 1
    assert "is the plan of render_engine, not of spare_case" in result.stdout


def test_unreadable_plan_fails(tmp_path):
    path = tmp_path / "plan.json"
    path.write_text("[]")
    result = run_check(plan=path)
    assert result.returncode == 1
    assert "can't be read as a plan" in result.stdout


def test_missing_plan_fails(tmp_path):
    result = run_check(plan=tmp_path / "none.json")
    assert result.returncode == 1
    assert "none.json is missing" in result.stdout
