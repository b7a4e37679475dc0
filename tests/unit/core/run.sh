#!/bin/sh
# Render engine bring-up test

# Run the bring-up testbench on every rendered case. Each run loads the case's
# kernels and configuration over AHB, renders its tiles with the output always
# ready and then with ready low in a quarter of cycles, and checks every beat.
set -u
cd "$(dirname "$0")/../../.."
work=build/core/unit
mkdir -p "$work"

# List the design's sources, the macro and cell models and the testbench
python3 - "$work/core_tb.f" <<'PYTHON'
import json
import sys
design = json.load(open("design.json"))
models = ["rtl/sim/ICGx1_ASAP7_75t_L.v", "rtl/sim/fakeram7_256x32.v", "rtl/sim/fakeram_256x128.v"]
with open(sys.argv[1], "w") as listing:
    listing.write("\n".join(design["files"] + models + ["tests/unit/core/core_tb.sv"]) + "\n")
PYTHON

passed=0
failed=0
for case in random_6 shift_saturation random_3_defocus annular edge line_space open_field random_2; do
  log="$work/$case.log"
  echo "running $case"
  if sh tools/sim_unit.sh "$work/core_tb.f" core_tb "+case=tests/cases/$case" > "$log" 2>&1 \
      && grep -q "^BENCH PASS$" "$log" && ! grep -q "^BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    grep "FIGURE\|checked" "$log" | sed 's/^/  /'
  else
    failed=$((failed + 1))
    echo "  failed, see $log"
    grep -i "error\|BENCH" "$log" | head -n 5 | sed 's/^/  /'
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
