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
    grep "FIGURE\|checked\|^lane [0-9]:" "$log" | sed 's/^/  /'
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

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
