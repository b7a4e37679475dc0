"""IR drop by region on small voltage tables"""
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage\n"


def layout(tmp_path):
    lef = tmp_path / "macro.lef"
    lef.write_text("MACRO ram\n  CLASS BLOCK ;\n  SIZE 16.720 BY 84.000 ;\nEND ram\n")
    design = tmp_path / "block.def"
    design.write_text("VERSION 5.8 ;\nDESIGN block ;\nUNITS DISTANCE MICRONS 1000 ;\n"
                      "DIEAREA ( 0 0 ) ( 159732 186300 ) ;\nCOMPONENTS 1 ;\n"
                      "    - u_detect_accumulate.u_ram.u_macro ram + FIXED ( 138692 51120 ) N ;\n"
                      "END COMPONENTS\nEND DESIGN\n")
    return lef, design


def run(tmp_path, power_rows, ground_rows):
    lef, design = layout(tmp_path)
    power = tmp_path / "VDD.voltage.csv"
    ground = tmp_path / "VSS.voltage.csv"
    power.write_text(HEADER + "".join(power_rows))
    ground.write_text(HEADER + "".join(ground_rows))
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "ir_region.py"), "--def", str(design),
                             "--lef", str(lef), "--macro", "u_detect_accumulate", "--supply", "0.7",
                             "--power", str(power), "--ground", str(ground)], capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def test_worst_drop_inside_and_outside_the_region(tmp_path):
    result = run(tmp_path, ["a,VDD,M1,10.0,10.0,0.6940\n", "b,VDD,M1,140.0,60.0,0.6950\n"],
                 ["c,VSS,M1,150.0,130.0,0.0030\n"])
    assert result.returncode == 0
    assert "worst drop 6.00 mV (0.86%) at a (10.0, 10.0); in the region 5.00 mV (0.71%) at b (140.0, 60.0), 1 pins" \
        in result.stdout
    assert "worst drop 3.00 mV (0.43%) at c" in result.stdout


def test_region_without_pins_fails(tmp_path):
    result = run(tmp_path, ["a,VDD,M1,10.0,10.0,0.6940\n"], ["c,VSS,M1,150.0,130.0,0.0030\n"])
    assert result.returncode == 1
    assert "no supply pin in the region" in result.stdout


def test_unreadable_row_fails(tmp_path):
    result = run(tmp_path, ["a,VDD,M1,ten,10.0,0.6940\n"], ["c,VSS,M1,150.0,130.0,0.0030\n"])
    assert result.returncode == 1
    assert "cannot read" in result.stdout
