#!/bin/sh
# Output stage equivalence test of the 1.1 GHz grade

# Run the grade's output stage beside the released one on the same random inputs, with beats
# from the drain and with beats pushed by the testbench, and compare every output. Then run
# three bad copies of the grade's stage, each of which must end in a mismatch.
set -u
cd "$(dirname "$0")/../.."
work=${GRADE_BUILD_DIR:-build/grade/output_stage}
grade=${GRADE_OUTPUT_STAGE:-build/eco_1100/rtl/output_stage.sv}
seeds=${SEEDS:-1 2 3}
mkdir -p "$work"

passed=0
failed=0

# Stop at once without the grade's copy
if [ ! -f "$grade" ]; then
  echo "missing $grade (make grade-rtl writes it)"
  echo "0 passed, 1 failed"
  exit 1
fi

# Rename the released stage, so that both elaborate side by side
sed 's/^module output_stage #(/module output_stage_released #(/' rtl/output_stage.sv > "$work/output_stage_released.sv"
if ! grep -q '^module output_stage_released #(' "$work/output_stage_released.sv"; then
  echo "cannot rename the released output stage"
  echo "0 passed, 1 failed"
  exit 1
fi

# Write the file list for one copy of the grade's stage
write_list() {
  printf '%s\n' "$work/output_stage_released.sv" "$1" rtl/clock_gate.sv rtl/sim/ICGx1_ASAP7_75t_L.v \
    tests/grade/output_stage_equivalence.sv > "$2"
}

# Run one case and count it: a good copy must pass, a bad one must end in a mismatch
run() {
  name=$1
  expect=$2
  list=$3
  shift 3
  log="$work/$name.log"
  echo "running $name"
  sh tools/sim_unit.sh "$list" output_stage_equivalence "$@" > "$log" 2>&1
  status=$?
  if [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q '^BENCH PASS$' "$log" && ! grep -q '^BENCH FAIL' "$log"; then
      passed=$((passed + 1))
      grep '^output stage equivalence: [0-9]' "$log" | sed 's/^/  /'
      return
    fi
  elif [ "$status" -ne 0 ] && grep -q 'MISMATCH' "$log" && grep -q '^BENCH FAIL$' "$log"; then
    passed=$((passed + 1))
    echo "  caught: $(grep -m 1 'MISMATCH' "$log")"
    return
  fi
  failed=$((failed + 1))
  echo "  failed (exit $status, expected $expect), see $log"
  grep -i 'error\|MISMATCH\|BENCH\|too little' "$log" | head -n 5 | sed 's/^/  /'
}

# Make a bad copy by one edit, which must change the file
make_bad() {
  name=$1
  script=$2
  sed "$script" "$grade" > "$work/bad_$name.sv"
  if cmp -s "$grade" "$work/bad_$name.sv"; then
    echo "the edit for bad copy $name no longer matches $grade"
    return 1
  fi
  write_list "$work/bad_$name.sv" "$work/bad_$name.f"
}

# Compare the grade's copy
write_list "$grade" "$work/grade.f"
for seed in $seeds; do
  run "drain_seed$seed" pass "$work/grade.f" "+seed=$seed"
  run "skid_seed$seed" pass "$work/grade.f" "+seed=$seed" +skid
done

# Load the output register a cycle late, from the head entry as it stands
if make_bad late 's/output_beat <= image_out_ready ? taken_entry : held_entry;/output_beat <= entry[head];/'; then
  run bad_late mismatch "$work/bad_late.f" +seed=1
  run bad_late_skid mismatch "$work/bad_late.f" +seed=1 +skid
else
  failed=$((failed + 1))
fi

# Clock the output register only on a push, so that a pop alone leaves the old beat
if make_bad gate 's/    .enable     (push || not_empty),/    .enable     (push),/'; then
  run bad_gate_skid mismatch "$work/bad_gate.f" +seed=1 +skid
else
  failed=$((failed + 1))
fi

# Leave out the push into the place of the next head
if make_bad head_push '/if (push && tail == head_advanced) begin/,/end/d'; then
  run bad_head_push_skid mismatch "$work/bad_head_push.f" +seed=1 +skid
else
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
