"""Edge pin comparison of a narrower layout on small DEFs"""
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

# Pins of the released layout: name, direction, layer, centre in nm
RELEASED = [("tile_in_valid", "INPUT", "M4", (42, 9468)), ("tile_in_ready", "OUTPUT", "M4", (42, 9756)),
            ("image_out_valid", "OUTPUT", "M4", (191550, 51804)), ("image_out_ready", "INPUT", "M4", (191550, 52092)),
            ("scan_en", "INPUT", "M5", (60348, 42)), ("clk", "INPUT", "M5", (70380, 42)),
            ("ahb_sel", "INPUT", "M5", (72060, 42)), ("scan_out[0]", "OUTPUT", "M5", (129228, 42))]
RELEASED_DIE = 191592
NARROW_DIE = 159732
SHIFT = -20544


def write(path, pins, die_width):
    lines = ["VERSION 5.8 ;", "DESIGN edge ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( 0 0 ) ( {die_width} 186300 ) ;", f"PINS {len(pins) + 1} ;"]
    for name, direction, layer, (x, y) in pins:
        half = (42, 12) if layer == "M4" else (12, 42)
        lines += [f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL",
                  f"      + PORT", f"        + LAYER {layer} ( {-half[0]} {-half[1]} ) ( {half[0]} {half[1]} )",
                  f"        + PLACED ( {x} {y} ) N ;"]
    lines += ["    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER", "      + PORT",
              "        + LAYER M9 ( -800 -90000 ) ( 800 90000 )", "        + FIXED ( 33120 93150 ) N ;",
              "END PINS", "END DESIGN", ""]
    path.write_text("\n".join(lines))
    return path


def narrowed(pins=RELEASED, shift=SHIFT):
    moved = []
    for name, direction, layer, (x, y) in pins:
        if x > RELEASED_DIE - 100:
            x += NARROW_DIE - RELEASED_DIE
        elif y < 100:
            x += shift
        moved.append((name, direction, layer, (x, y)))
    return moved


def compare(tmp_path, pins):
    released = write(tmp_path / "released.def", RELEASED, RELEASED_DIE)
    new = write(tmp_path / "new.def", pins, NARROW_DIE)
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "compare_edge_pins.py"),
                             "--released", str(released), "--new", str(new)], capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def test_narrowed_layout_passes(tmp_path):
    result = compare(tmp_path, narrowed())
    assert result.returncode == 0
    assert "south group of 4 pins moved by -20.544 um, now 39.804 to 108.684 um" in result.stdout
    assert "compared 8 pins: 2 east, 4 south, 2 west" in result.stdout


def test_east_pin_off_its_y_fails(tmp_path):
    pins = narrowed()
    name, direction, layer, (x, y) = pins[2]
    pins[2] = (name, direction, layer, (x, y + 48))
    result = compare(tmp_path, pins)
    assert result.returncode == 1
    assert "pin image_out_valid at y 51.852 um, released 51.804 um" in result.stdout


def test_west_pin_moved_fails(tmp_path):
    pins = narrowed()
    name, direction, layer, (x, y) = pins[0]
    pins[0] = (name, direction, layer, (x, y - 288))
    result = compare(tmp_path, pins)
    assert result.returncode == 1
    assert "pin tile_in_valid at y 9.180 um, released 9.468 um" in result.stdout


def test_south_pitch_changed_fails(tmp_path):
    pins = narrowed()
    name, direction, layer, (x, y) = pins[5]
    pins[5] = (name, direction, layer, (x + 48, y))
    result = compare(tmp_path, pins)
    assert result.returncode == 1
    assert "the south pins move by 2 different amounts" in result.stdout


def test_south_order_changed_fails(tmp_path):
    pins = narrowed()
    clk, sel = pins[5], pins[6]
    pins[5] = (clk[0], clk[1], clk[2], sel[3])
    pins[6] = (sel[0], sel[1], sel[2], clk[3])
    result = compare(tmp_path, pins)
    assert result.returncode == 1
    assert "the south order differs from pin 1: ahb_sel where clk stood" in result.stdout


def test_pin_on_another_layer_fails(tmp_path):
    pins = narrowed()
    name, direction, _, place = pins[4]
    pins[4] = (name, direction, "M6", place)
    result = compare(tmp_path, pins)
    assert result.returncode == 1
    assert "pin scan_en has layer M6, released M5" in result.stdout


def test_missing_pin_fails(tmp_path):
    result = compare(tmp_path, narrowed()[:-1])
    assert result.returncode == 1
    assert "pin scan_out[0] is missing" in result.stdout
