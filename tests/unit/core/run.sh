#!/bin/sh
# Render engine bring-up test

# Run the bring-up testbench on every rendered case, at two lanes and at three.
# Each run loads the case's kernels and configuration over AHB, reads every bin
# back and finds it in its lane's bank, renders the tiles with the output
# always ready and then with ready low in a quarter of cycles, checks every
# beat, and loads and reads back every bin again once the tiles have left. In
# every cycle each lane's stall must match the image port's stall and the lane
# hold of the schedule, and a held lane must take no mask sample or pass-2
# start. At three lanes the unused bank slot of lane 2 holds nonzero data, and
# the run with +force_output drives lane 2's output to full scale while it is
# held, so that only the zero eigenvalue keeps its term out. The runs with
# +fabric_reset reset the register interface while a tile renders, and the
# tile must still leave with the OUTPUT_SHIFT of its shadow copy.
#
# Three ordering runs at each lane count use an hclk of 4.006 ns, so that the
# synchronizer latencies vary. +enable_toggle writes CONTROL 1, CONTROL 0, two
# eigenvalues and CONTROL 1 back to back while a tile waits, and +reset_enable
# resets the register interface while a tile renders and enables again at
# once. Both check every image against the model's image for the eigenvalues
# that the tile must use, which the model renders here from random_2 with
# kernels 0 and 1 alone. +stop_race writes CONTROL 0 while a first beat is
# offered around its data phase and reads STATUS in every cycle after it.
set -u
cd "$(dirname "$0")/../../.."
work=${CORE_BUILD_DIR:-build/core/unit}
mkdir -p "$work"

# List the design's sources, the macro and cell models and the testbenches
python3 - "$work/core_tb.f" <<'PYTHON'
import json
import sys
design = json.load(open("design.json"))
models = ["rtl/sim/ICGx1_ASAP7_75t_L.v", "rtl/sim/fakeram7_256x32.v", "rtl/sim/fakeram_256x128.v"]
benches = ["tests/unit/core/core_tb.sv", "tests/unit/core/core_tb_l3.sv"]
with open(sys.argv[1], "w") as listing:
    listing.write("\n".join(design["files"] + models + benches) + "\n")
PYTHON

# Render the ordering runs' cases with the model
python3 - "$work" <<'PYTHON'
import pathlib
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, "model")

import numpy as np  # noqa: E402
import render_model as rm  # noqa: E402

work = pathlib.Path(sys.argv[1])
source = pathlib.Path("tests/cases/random_2")


def read_hex(path):
    return [int(word, 16) for word in path.read_text().split()]


def write_hex(path, words, digits):
    path.write_text("".join(f"{word:0{digits}x}\n" for word in words))


# Keep kernels 0 and 1 and clear the other six
beats = read_hex(source / "mask.hex")
tiles = [rm.unpack_tile(beats[i:i + rm.TILE_BEATS]) for i in range(0, len(beats), rm.TILE_BEATS)]
words = [word if index < 2 * rm.BINS else 0 for index, word in enumerate(read_hex(source / "kernels.hex"))]
parts = np.array([rm.kernel_value(word) for word in words]).reshape(rm.KERNELS, rm.BINS, 2)
kernels = (parts[..., 0], parts[..., 1])


def render(eigenvalues, shift):
    image = []
    for tile in tiles:
        image += rm.pack_image(rm.render(tile, kernels, eigenvalues, shift))
    return image


# Write a case, and with new eigenvalues the image of every subset of them
def write_case(name, eigenvalues, shift, updates=None):
    folder = work / name
    folder.mkdir(parents=True, exist_ok=True)
    write_hex(folder / "mask.hex", beats, 16)
    write_hex(folder / "kernels.hex", words, 8)
    write_hex(folder / "config.hex", eigenvalues + [shift], 4)
    images = [render(eigenvalues, shift)]
    if updates:
        after = [updates.get(k, value) for k, value in enumerate(eigenvalues)]
        write_hex(folder / "config_new.hex", after + [shift], 4)
        for selection in range(1, 1 << len(updates)):
            chosen = [after[k] if selection >> k & 1 else value for k, value in enumerate(eigenvalues)]
            images.append(render(chosen, shift))
            write_hex(folder / f"image_{selection}.hex", images[-1], 16)
    write_hex(folder / "image.hex", images[0], 16)

    # Every variant must differ from the others in every tile
    for first in range(len(images)):
        for second in range(first):
            for tile in range(len(tiles)):
                span = slice(tile * rm.IMAGE_BEATS, (tile + 1) * rm.IMAGE_BEATS)
                if images[first][span] == images[second][span]:
                    sys.exit(f"{name}: variants {first} and {second} give the same image of tile {tile}")
    print(f"rendered {name}: {len(tiles)} tiles in {len(images)} variants")


write_case("enable_toggle", [0x5A3C, 0x4B17] + [0] * 6, 0, {0: 0xC661, 1: 0xD772})
write_case("reset_enable", [0xE3A5, 0x9C4B] + [0] * 6, 1)
PYTHON
[ $? -eq 0 ] || { echo "the model could not render the ordering cases"; exit 1; }

passed=0
failed=0

# Run one case on one testbench top and count it
run() {
  name=$1
  top=$2
  shift 2
  log="$work/$name.log"
  echo "running $name"
  if sh tools/sim_unit.sh "$work/core_tb.f" "$top" "$@" > "$log" 2>&1 \
      && grep -q "^BENCH PASS$" "$log" && ! grep -q "^BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    grep "FIGURE\|checked\|^lane [0-9]:" "$log" | grep -v "^phase\|^step" | sed 's/^/  /'
  else
    failed=$((failed + 1))
    echo "  failed, see $log"
    grep -i "error\|BENCH" "$log" | head -n 5 | sed 's/^/  /'
  fi
}

for case in random_6 shift_saturation random_3_defocus annular edge line_space open_field random_2; do
  run "${case}_l2" core_tb "+case=tests/cases/$case"
  run "${case}_l3" core_tb_l3 "+case=tests/cases/$case"
done
run random_6_l3_force_output core_tb_l3 +case=tests/cases/random_6 +force_output
run shift_saturation_l2_fabric_reset core_tb +case=tests/cases/shift_saturation +fabric_reset
run shift_saturation_l3_fabric_reset core_tb_l3 +case=tests/cases/shift_saturation +fabric_reset
for top in core_tb core_tb_l3; do
  lanes=l2
  [ "$top" = core_tb_l3 ] && lanes=l3
  run "enable_toggle_$lanes" "$top" "+case=$work/enable_toggle" +enable_toggle
  run "reset_enable_$lanes" "$top" "+case=$work/reset_enable" +reset_enable
  run "stop_race_$lanes" "$top" +case=tests/cases/random_2 +stop_race
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
