"""Exact application of the compact block's patches on the ID register's copies"""

import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "apply_patch.py"
ID_RTL_PATCH = ROOT / "eco" / "rtl.patch"
ID_BENCH_PATCH = ROOT / "eco" / "tb_render_engine.patch"
COMPACT_RTL_PATCH = ROOT / "eco" / "rtl_compact.patch"
COMPACT_BENCH_PATCH = ROOT / "eco" / "tb_render_engine_compact.patch"
COMPACT_TOP = ROOT / "eco" / "render_engine_compact.sv"
REVISION_TIES = ROOT / "eco" / "metal_revision.sv"

# Compact ID by field, (high bit, low bit): value, at metal revision 0
ID_VALUE = 0x0010_1702
ID_FIELDS = {(3, 0): 2, (7, 4): 0, (11, 8): 7, (15, 12): 1, (19, 16): 0, (23, 20): 1, (31, 24): 0}


def apply(patch, out, *sources):
    command = [sys.executable, str(SCRIPT), str(patch), "--root", str(ROOT), "--out", str(out)]
    for source in sources:
        command += ["--source", source]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    print(result.stdout, result.stderr)
    return result


def written(folder):
    return sorted(str(path.relative_to(folder)) for path in folder.rglob("*") if path.is_file())


def id_copies(tmp_path):
    out = tmp_path / "id"
    assert apply(ID_RTL_PATCH, out).returncode == 0
    assert apply(ID_BENCH_PATCH, out).returncode == 0
    return out


def compact_rtl(tmp_path):
    base = id_copies(tmp_path)
    out = tmp_path / "compact"
    result = apply(COMPACT_RTL_PATCH, out, f"rtl/ahb_registers.sv={base}/rtl/ahb_registers.sv",
                   f"rtl/render_engine.sv={base}/rtl/render_engine.sv")
    assert result.returncode == 0
    return out


def term_value(term, constants):
    """Width and value of one term of a concatenation: a sized literal, a constant or a width cast."""
    literal = re.fullmatch(r"(\d+)'([hdb])([0-9a-fA-F_]+)", term)
    if literal:
        base = {"h": 16, "d": 10, "b": 2}[literal.group(2)]
        return int(literal.group(1)), int(literal.group(3).replace("_", ""), base)
    cast = re.fullmatch(r"(\d+)'\((\w+)\)", term)
    if cast:
        return int(cast.group(1)), constants[cast.group(2)][1]
    return constants[term]


def field(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def test_compact_rtl_on_id_copies(tmp_path):
    out = compact_rtl(tmp_path)
    assert written(out) == ["rtl/ahb_registers.sv", "rtl/render_engine.sv"]
    top = (out / "rtl" / "render_engine.sv").read_text()
    assert "module render_engine #(" in top
    assert "metal_revision u_metal_revision" in top
    assert re.search(r"\.metal_revision\s*\(revision\)", top)
    registers = (out / "rtl" / "ahb_registers.sv").read_text()
    assert "read_data = {ID[31:8], metal_revision, ID[3:0]};" in registers
    print("compact RTL patch applies on the ID register's copies and reads bits 7:4 from the ties")


def test_compact_id_fields(tmp_path):
    top = (compact_rtl(tmp_path) / "rtl" / "render_engine.sv").read_text()

    # Take the lane count from the compact top, and the 4-bit constants from the patched top
    lanes = re.search(r"\.LANES\((\d+)\)", COMPACT_TOP.read_text())
    assert lanes, "render_engine_compact sets no lane count"
    constants = {"LANES": (32, int(lanes.group(1)))}
    for high, name, literal in re.findall(r"localparam logic \[(\d+):0\] (\w+) = (\d+'[hdb][0-9a-fA-F_]+);", top):
        constants[name] = (int(high) + 1, term_value(literal, {})[1])

    # Evaluate the ID concatenation, most significant term first
    concatenation = re.search(r"localparam logic \[31:0\] ID = \{([^}]+)\};", top)
    assert concatenation, "the patched top has no 32-bit ID value"
    value = 0
    width = 0
    for term in (part.strip() for part in concatenation.group(1).split(",")):
        term_width, term_number = term_value(term, constants)
        assert term_number < (1 << term_width), f"{term} does not fit {term_width} bits"
        value = (value << term_width) | term_number
        width += term_width
    print(f"ID of the patched top: {value:08x} in {width} bits")
    assert width == 32
    for (high, low), expected in ID_FIELDS.items():
        assert field(value, high, low) == expected, f"ID bits {high}:{low} are {field(value, high, low)}, expected {expected}"
    assert value == ID_VALUE


def test_revision_ties_read_zero():
    # Each revision bit has a tie-low cell of its own, so the first layout reads revision 0
    ties = REVISION_TIES.read_text()
    lows = re.findall(r"TIELOx1_ASAP7_75t_L \w+ \(\.L\(revision\[(\d)\]\)\);", ties)
    assert sorted(lows) == ["0", "1", "2", "3"], f"tie-low cells drive revision bits {lows}"
    assert "revision" not in "".join(re.findall(r"TIEHIx1_ASAP7_75t_L [^;]+;", ties))
    print("metal revision ties: four tie-low cells, one a bit")


def test_compact_rtl_on_released_copies_fails(tmp_path):
    # The compact patch is made on the ID register's copies, so the released register interface
    # and top no longer match its context
    out = tmp_path / "compact"
    result = apply(COMPACT_RTL_PATCH, out)
    assert result.returncode != 0
    assert not out.exists() or written(out) == []


def test_compact_bench_on_id_copy(tmp_path):
    base = id_copies(tmp_path)
    out = tmp_path / "compact"
    result = apply(COMPACT_BENCH_PATCH, out, f"tb/tb_render_engine.sv={base}/tb/tb_render_engine.sv")
    assert result.returncode == 0
    assert written(out) == ["tb/tb_render_engine.sv"]
    bench = (out / "tb" / "tb_render_engine.sv").read_text()

    # The device under test is the compact top
    assert re.findall(r"^\s*(\w+) dut \(", bench, re.MULTILINE) == ["render_engine_compact"]

    # Expected fields, and the revision from a plusarg that defaults to 0
    expected = dict(re.findall(r"localparam logic \[3:0\] (ID_\w+) = 4'd(\d+);", bench))
    assert expected == {"ID_LANES": "2", "ID_RELEASE_MAJOR": "1", "ID_RELEASE_MINOR": "7", "ID_SPEED_GRADE": "0",
                        "ID_OUTLINE": "1"}
    assert "int id_revision = 0;" in bench
    assert 'void\'($value$plusargs("id_revision=%d", id_revision));' in bench

    # check_id compares every field of the value
    task = re.search(r"task automatic check_id\(.*?endtask", bench, re.DOTALL)
    assert task, "the patched bench has no check_id task"
    compared = set(re.findall(r"value\[(\d+):(\d+)\] !==", task.group(0)))
    assert compared == {(str(high), str(low)) for high, low in ID_FIELDS}, f"check_id compares bits {sorted(compared)}"
    print("compact bench patch applies on the ID register's bench copy and checks", len(compared), "ID fields")


def test_compact_bench_on_released_bench_fails(tmp_path):
    out = tmp_path / "compact"
    result = apply(COMPACT_BENCH_PATCH, out)
    assert result.returncode != 0
    assert not out.exists() or written(out) == []
