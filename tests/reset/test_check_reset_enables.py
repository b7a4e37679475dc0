"""Reset enable check on small cases"""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "check_reset_enables.py"
CASES = Path(__file__).resolve().parent


def check(tmp_path, source, top):
    command = [sys.executable, str(SCRIPT), str(source), "--top", top, "--build", str(tmp_path / top)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    print(result.stdout, result.stderr)
    return result


def test_good_case_passes(tmp_path):
    result = check(tmp_path, CASES / "enables_good.sv", "enables_good")
    assert result.returncode == 0
    assert "offender" not in result.stdout
    assert result.stdout.strip().splitlines()[-1].startswith("PASS")


def test_bad_case_names_each_pin(tmp_path):
    result = check(tmp_path, CASES / "enables_bad.sv", "enables_bad")
    assert result.returncode == 1
    offenders = [line for line in result.stdout.splitlines() if line.startswith("offender")]
    assert {line.split()[1] for line in offenders} == {"command", "request", "count"}
    assert any(line.startswith("offender: command ") and " pin EN (8 bits)" in line for line in offenders)
    assert any(line.startswith("offender: request ") and " pin D " in line for line in offenders)
    assert any(line.startswith("offender: count ") and " pin SRST " in line for line in offenders)
    assert result.stdout.strip().splitlines()[-1].startswith("FAIL")


def test_missing_reset_port_fails(tmp_path):
    result = check(tmp_path, CASES / "enables_no_reset.sv", "enables_no_reset")
    assert result.returncode == 1
    assert "no input port hresetn" in result.stdout


def test_design_without_registers_fails(tmp_path):
    source = tmp_path / "wires.sv"
    source.write_text("module wires (input logic hresetn, input logic a, output logic y);\n"
                      "  assign y = a && hresetn;\nendmodule\n")
    result = check(tmp_path, source, "wires")
    assert result.returncode == 1
    assert "no flip-flops" in result.stdout


def test_tool_error_fails(tmp_path):
    source = tmp_path / "broken.sv"
    source.write_text("module broken (input logic hresetn;\nendmodule\n")
    result = check(tmp_path, source, "broken")
    assert result.returncode == 1
    assert "yosys exit code" in result.stdout
