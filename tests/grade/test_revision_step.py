"""Metal revision step on small netlists"""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "revision_step.py"

HEADER = """module render_engine (clk, rdata);
 input clk;
 output [7:0] rdata;

 wire low_0;
 wire low_1;
 wire low_2;
 wire low_3;
 wire \\u_metal_revision/_01_ ;
 wire n1;
 wire n2;
 wire n3;
"""

TIES = {
    "u_low_0": " TIELOx1_ASAP7_75t_L \\u_metal_revision/u_low_0  (.L(low_0));\n",
    "u_low_1": " TIELOx1_ASAP7_75t_L \\u_metal_revision/u_low_1  (.L(low_1));\n",
    "u_low_2": " TIELOx1_ASAP7_75t_L \\u_metal_revision/u_low_2  (.L(low_2));\n",
    "u_low_3": " TIELOx1_ASAP7_75t_L \\u_metal_revision/u_low_3  (.L(low_3));\n",
    "u_high": " TIEHIx1_ASAP7_75t_L \\u_metal_revision/u_high  (.H(\\u_metal_revision/_01_ ));\n",
}

READERS = """ INVx1_ASAP7_75t_L _100_ (.A(low_0),
    .Y(rdata[4]));
 NAND2xp5_ASAP7_75t_L _101_ (.A(n1),
    .B(low_1),
    .Y(n2));
 INVx1_ASAP7_75t_SL _102_ (.A(low_1),
    .Y(rdata[5]));
 INVx1_ASAP7_75t_L _103_ (.A(n2),
    .Y(rdata[6]));
 INVx1_ASAP7_75t_L _104_ (.A(low_3),
    .Y(rdata[7]));
"""

FLOP_READER = """ DFFHQNx1_ASAP7_75t_L _105_ (.CLK(clk),
    .D(low_2),
    .QN(n3));
"""


def netlist(tmp_path, leave_out=(), readers=READERS):
    text = HEADER + "".join(line for name, line in TIES.items() if name not in leave_out) + readers + "endmodule\n"
    path = tmp_path / "final.v"
    path.write_text(text)
    return path


def step(path, bit, *more):
    out = path.parent / "stepped.v"
    command = [sys.executable, str(SCRIPT), "--netlist", str(path), "--bit", str(bit), "--out", str(out), *more]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60, cwd=ROOT)
    print(result.stdout, result.stderr)
    return result, out


def test_loads_move_to_the_tie_high_net(tmp_path):
    path = netlist(tmp_path)
    result, out = step(path, 1)
    assert result.returncode == 0
    assert "moved _101_/B (NAND2xp5_ASAP7_75t_L) from low_1 to \\u_metal_revision/_01_" in result.stdout
    assert "moved _102_/A (INVx1_ASAP7_75t_SL) from low_1 to \\u_metal_revision/_01_" in result.stdout
    before = path.read_text().splitlines()
    after = out.read_text().splitlines()
    changed = [(old, new) for old, new in zip(before, after) if old != new]
    assert len(before) == len(after)
    assert changed == [("    .B(low_1),", "    .B(\\u_metal_revision/_01_ ),"),
                       (" INVx1_ASAP7_75t_SL _102_ (.A(low_1),", " INVx1_ASAP7_75t_SL _102_ (.A(\\u_metal_revision/_01_ ),")]


def test_bit_without_load_fails(tmp_path):
    result, out = step(netlist(tmp_path), 2)
    assert result.returncode != 0
    assert "low_2 of u_metal_revision/u_low_2 has no load" in result.stdout
    assert not out.exists()


def test_flop_load_fails(tmp_path):
    result, out = step(netlist(tmp_path, readers=READERS + FLOP_READER), 2)
    assert result.returncode != 0
    assert "load _105_/D is on a DFFHQNx1_ASAP7_75t_L, not a logic gate" in result.stdout
    assert not out.exists()


def test_merged_tie_fails(tmp_path):
    # A placement repair that merges the ties leaves the other bits' readers on bit 0's net
    merged = READERS.replace("(low_1)", "(low_0)").replace("(low_3)", "(low_0)")
    result, out = step(netlist(tmp_path, leave_out=("u_low_1", "u_low_2", "u_low_3"), readers=merged), 0)
    assert result.returncode != 0
    assert "tie cells missing from the netlist: u_metal_revision/u_low_1" in result.stdout
    assert not out.exists()


def test_missing_tie_high_fails(tmp_path):
    result, out = step(netlist(tmp_path, leave_out=("u_high",)), 0)
    assert result.returncode != 0
    assert "u_metal_revision/u_high" in result.stdout
    assert not out.exists()


def test_stale_copy_is_removed_on_failure(tmp_path):
    path = netlist(tmp_path)
    result, out = step(path, 0)
    assert result.returncode == 0 and out.exists()
    result, out = step(path, 2)
    assert result.returncode != 0
    assert not out.exists()


def layout(tmp_path, low_pins):
    lines = ["VERSION 5.8 ;", "UNITS DISTANCE MICRONS 1000 ;", "COMPONENTS 3 ;",
             "    - u_metal_revision/u_low_3 TIELOx1_ASAP7_75t_L + PLACED ( 1000 2000 ) N ;",
             "    - u_metal_revision/u_high TIEHIx1_ASAP7_75t_L + PLACED ( 5000 2000 ) N ;",
             "    - _104_ INVx1_ASAP7_75t_L + PLACED ( 3000 4000 ) FS ;", "END COMPONENTS", "NETS 2 ;",
             f"    - low_3 {low_pins} + USE SIGNAL", "      + ROUTED M1 ( 1000 2000 ) ( 3000 * ) ;",
             "    - u_metal_revision/_01_ ( u_metal_revision/u_high H ) + USE SIGNAL ;", "END NETS", "END DESIGN"]
    path = tmp_path / "final.def"
    path.write_text("\n".join(lines) + "\n")
    return path


def test_layout_places_the_moved_pin(tmp_path):
    path = netlist(tmp_path)
    result, out = step(path, 3, "--def", str(layout(tmp_path, "( u_metal_revision/u_low_3 L ) ( _104_ A )")))
    assert result.returncode == 0
    assert "_104_/A at (3.000, 4.000) um, 4.0 um from u_metal_revision/u_high" in result.stdout


def test_layout_that_disagrees_fails(tmp_path):
    path = netlist(tmp_path)
    result, out = step(path, 3, "--def", str(layout(tmp_path, "( u_metal_revision/u_low_3 L )")))
    assert result.returncode != 0
    assert "puts" in result.stdout
    assert not out.exists()
