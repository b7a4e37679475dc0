#!/bin/sh
# Mutant survivor checks

# Each check runs on the RTL, where it must pass, and on a copy of one file
# with the mutant applied, where the testbench itself must report the fault.
# A compile error or a crash on the mutant is counted as a failure, not a kill.
set -u
cd "$(dirname "$0")/../.."
build=${MUTANT_BUILD_DIR:-build/mutants}
simulate=${MUTANT_SIMULATE:-tools/sim_unit.sh}
mkdir -p "$build"
passed=0
failed=0

pass() {
  echo "PASS $1"
  passed=$((passed + 1))
}

fail() {
  echo "FAIL $1"
  failed=$((failed + 1))
}

# Run one testbench on the RTL and on MUTANT, which replaces FILE
kill_check() {
  name=$1
  mutant=$2
  file=$3
  top=$4
  list=$5
  shift 5
  work="$build/$name"
  mkdir -p "$work"
  echo "mutants: $name, mutant $mutant"

  # Original
  printf '%s\n' $list > "$work/original.f"
  start=$(date +%s)
  if sh "$simulate" "$work/original.f" "$top" "$@" > "$work/original.log" 2>&1 \
      && grep -q "^$top: PASS," "$work/original.log"; then
    pass "$name on the RTL ($(($(date +%s) - start)) s)"
  else
    fail "$name on the RTL, see $work/original.log"
    grep -E "^$top: |rror" "$work/original.log" | head -n 5
    return
  fi

  # Mutant
  if ! python3 tests/mutants/mutate.py "$mutant" "$work/mutant" > "$work/mutate.log" 2>&1; then
    fail "$name: mutant $mutant could not be made"
    cat "$work/mutate.log"
    return
  fi
  echo "$list" | tr ' ' '\n' | sed "s#^rtl/$file\$#$work/mutant/$file#" > "$work/mutant.f"
  if ! grep -q "^$work/mutant/$file\$" "$work/mutant.f"; then
    fail "$name: rtl/$file is not in the source list"
    return
  fi
  start=$(date +%s)
  sh "$simulate" "$work/mutant.f" "$top" "$@" > "$work/mutant.log" 2>&1
  status=$?
  if [ "$status" -ne 0 ] && grep -q "^$top: FAIL," "$work/mutant.log"; then
    pass "$name kills mutant $mutant ($(($(date +%s) - start)) s): $(grep "^$top: FAIL," "$work/mutant.log")"
  else
    fail "$name does not kill mutant $mutant, see $work/mutant.log"
  fi
}

gate="rtl/clock_gate.sv rtl/sim/ICGx1_ASAP7_75t_L.v"
wide="rtl/sram_256x128.sv rtl/sim/fakeram_256x128.v"
narrow="rtl/sram_256x32.sv rtl/sim/fakeram7_256x32.v"

# Mutant 0: corner turn writes every pass-1 sample
for stall in 0 25; do
  kill_check "corner_turn_stall$stall" 0 corner_turn.sv corner_turn_tb \
    "tests/mutants/corner_turn_tb.sv rtl/corner_turn.sv rtl/transpose_4x4.sv $wide $gate" \
    +seed=3 "+stall=$stall"
done

# Mutant 24: bit 26 of accumulator slot 3
kill_check accumulator_range 24 detect_accumulate.sv accumulator_range_tb \
  "tests/mutants/accumulator_range_tb.sv rtl/detect_accumulate.sv $wide $gate" \
  +seed=3 +stall=25

# Mutant 106: tile buffer never marks a tile as being read
for stall in 0 25; do
  kill_check "tile_buffer_stall$stall" 106 tile_buffer.sv tile_buffer_tb \
    "tests/mutants/tile_buffer_tb.sv rtl/tile_buffer.sv rtl/transpose_4x4.sv $narrow $gate" \
    +seed=3 "+stall=$stall"
done

# Upper clamp of the imaginary product, a survivor of release 1.0's draw
kill_check multiplier_clamp clamp complex_multiplier.sv multiplier_clamp_tb \
  "tests/mutants/multiplier_clamp_tb.sv rtl/complex_multiplier.sv $gate" +seed=7

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
