"""Connection check on the small ECO and on bad copies of it."""
import json
import pathlib
import re
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
CASE = ROOT / "tests" / "id"


def run_check(tmp_path, after=None, plan=None, before=None):
    """Run the check on the case, or on the given layouts and plan, and return its result."""
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_id_connections.py"), "--before", str(before or CASE / "before.def"),
         "--after", str(after or CASE / "after.def"), "--plan", str(plan or CASE / "plan.json"),
         "--rerouted", str(tmp_path / "rerouted.txt")],
        capture_output=True, text=True)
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


def test_case_passes(tmp_path):
    result = run_check(tmp_path)
    assert result.returncode == 0
    assert "planned      u_core.count_reg_2 D: u_core._002_ -> id_out" in result.stdout
    assert "pass pin changes: 5 pins changed, 5 as planned" in result.stdout
    assert "pass planned changes: 5 of 5 made" in result.stdout
    assert "planned new  id_out: 0 -> 2 pins, wire 0.000 -> 59.500 um" in result.stdout
    assert "planned      u_core.count_0: 3 -> 4 pins, wire 52.000 -> 81.700 um" in result.stdout
    assert "pass nets: 5 changed, 2 of 2 new nets made, 0 removed" in result.stdout
    assert "rerouted     u_core._001_: wire 45.700 -> 45.900 um" in result.stdout
    assert ("wire of the changed nets: 73.000 um before, 144.700 um after, added 71.700 um, "
            "of which the new nets 61.000 um") in result.stdout
    assert "3 passed, 0 failed" in result.stdout


def test_rerouted_list_is_read_as_the_timing_script_reads_it(tmp_path):
    run_check(tmp_path)
    lines = (tmp_path / "rerouted.txt").read_text().splitlines()
    assert lines == ["rerouted u_core._001_"]
    assert all(re.fullmatch(r"rerouted \S+", line) for line in lines)


def test_case_is_current(tmp_path):
    subprocess.run([sys.executable, str(CASE / "make_case.py"), "--out", str(tmp_path)], check=True)
    for name in ("before.def", "after.def", "plan.json"):
        assert (tmp_path / name).read_text() == (CASE / name).read_text(), name


def test_unplanned_connection_change_fails(tmp_path):
    def move(layout):
        layout = layout.replace("( u_core.count_reg_1 SI ) ", "")
        return layout.replace("( u_core.count_reg_1 QN ) ( u_core.count_reg_2 SI )",
                              "( u_core.count_reg_1 QN ) ( u_core.count_reg_1 SI ) ( u_core.count_reg_2 SI )")
    result = run_check(tmp_path, after=bad_copy(tmp_path, move))
    assert result.returncode == 1
    assert "FAIL pin changes: 6 pins changed, 5 as planned" in result.stdout
    assert ("u_core.count_reg_1 SI moved from u_core.count_0 to u_core.count_1, which the plan does not name"
            in result.stdout)
    assert "UNPLANNED    u_core.count_1: 3 -> 4 pins" in result.stdout
    assert "FAIL nets" in result.stdout


def test_missing_planned_change_fails(tmp_path):
    def undo(layout):
        layout = layout.replace("- u_core._002_ ( u_core._102_ Y ) + USE SIGNAL",
                                "- u_core._002_ ( u_core._102_ Y ) ( u_core.count_reg_2 D ) + USE SIGNAL")
        return layout.replace("( spare_d00_invx1_0 Y ) ( u_core.count_reg_2 D )", "( spare_d00_invx1_0 Y )")
    result = run_check(tmp_path, after=bad_copy(tmp_path, undo))
    assert result.returncode == 1
    assert "FAIL planned changes: 4 of 5 made" in result.stdout
    assert "u_core.count_reg_2 D is on u_core._002_, where the plan moves it from u_core._002_ to id_out" in result.stdout
    assert "FAIL nets" in result.stdout
    assert "u_core._002_ is a changed net of the plan, and none of its pins changed" in result.stdout


def test_pin_moved_against_the_plan_fails(tmp_path):
    def swap(layout):
        layout = layout.replace("( u_core._101_ A ) ( spare_d00_nand2x1_0 A )", "( u_core._101_ A )")
        return layout.replace("( u_core._101_ B )", "( u_core._101_ B ) ( spare_d00_nand2x1_0 A )")
    result = run_check(tmp_path, after=bad_copy(tmp_path, swap))
    assert result.returncode == 1
    assert ("spare_d00_nand2x1_0 A moved from spare_d00_low to u_core.count_1, where the plan moves it from "
            "spare_d00_low to u_core.count_0") in result.stdout
    assert "AGAINST PLAN spare_d00_nand2x1_0 A" in result.stdout


def test_unplanned_new_net_fails(tmp_path):
    def add(layout):
        layout = layout.replace("NETS 17 ;", "NETS 18 ;")
        return layout.replace("END NETS", "    - id_extra ( spare_d00_bufx2_0 Y ) + USE SIGNAL ;\nEND NETS")
    result = run_check(tmp_path, after=bad_copy(tmp_path, add))
    assert result.returncode == 1
    assert "net id_extra is added, and the plan adds no such net" in result.stdout
    assert "spare_d00_bufx2_0 Y moved from no net to id_extra, which the plan does not name" in result.stdout


def test_plan_of_another_base_fails(tmp_path):
    def change(text):
        plan = json.loads(text)
        for entry in plan["changes"]:
            if entry["cell"] == "u_core.count_reg_2":
                entry["from"] = "u_core._001_"
        return json.dumps(plan)
    result = run_check(tmp_path, plan=bad_copy(tmp_path, change, "plan.json"))
    assert result.returncode == 1
    assert ("u_core.count_reg_2 D moved from u_core._002_ to id_out, where the plan moves it from u_core._001_ "
            "to id_out") in result.stdout


def test_missing_layout_fails(tmp_path):
    result = run_check(tmp_path, after=tmp_path / "none.def")
    assert result.returncode == 1
    assert "none.def is missing" in result.stdout


def test_unreadable_plan_fails(tmp_path):
    path = tmp_path / "plan.json"
    path.write_text('{"changes": [')
    result = run_check(tmp_path, plan=path)
    assert result.returncode == 1
    assert "can't be read as a plan" in result.stdout
