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

# Verdict lines of the next kill checks, where a testbench has no NAME: PASS line
pass_line=
fail_line=

# Run one testbench on the RTL and on MUTANT, which replaces FILE
kill_check() {
  name=$1
  mutant=$2
  file=$3
  top=$4
  list=$5
  shift 5
  work="$build/$name"
  passed_line=${pass_line:-"^$top: PASS,"}
  failed_line=${fail_line:-"^$top: FAIL,"}
  mkdir -p "$work"
  echo "mutants: $name, mutant $mutant"

  # Original
  printf '%s\n' $list > "$work/original.f"
  start=$(date +%s)
  if sh "$simulate" "$work/original.f" "$top" "$@" > "$work/original.log" 2>&1 \
      && grep -q "$passed_line" "$work/original.log"; then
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
  if [ "$status" -ne 0 ] && grep -q "$failed_line" "$work/mutant.log"; then
    pass "$name kills mutant $mutant ($(($(date +%s) - start)) s): $(grep "$failed_line" "$work/mutant.log" | head -n 1)"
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

# Mutant 24 at three lanes, and the eigenvalue of the absent ninth kernel taken as EIGENVALUE0
three_lane_sum="tests/mutants/accumulator_range_tb.sv tests/mutants/accumulator_range_l3_tb.sv rtl/detect_accumulate.sv"
kill_check accumulator_range_l3 24 detect_accumulate.sv accumulator_range_l3_tb "$three_lane_sum $wide $gate" \
  +seed=3 +stall=25
kill_check absent_eigenvalue_l3 absent_eigenvalue detect_accumulate.sv accumulator_range_l3_tb "$three_lane_sum $wide $gate" \
  +seed=3 +stall=25

# Mutant 106: tile buffer never marks a tile as being read
for stall in 0 25; do
  kill_check "tile_buffer_stall$stall" 106 tile_buffer.sv tile_buffer_tb \
    "tests/mutants/tile_buffer_tb.sv rtl/tile_buffer.sv rtl/transpose_4x4.sv $narrow $gate" \
    +seed=3 "+stall=$stall"
done

# Survivors of the three-lane draw, each with holds that the schedule never puts on its unit
kill_check mask_spectrum_stall25 l3_15 mask_spectrum.sv mask_spectrum_tb \
  "tests/mutants/mask_spectrum_tb.sv rtl/mask_spectrum.sv $wide $gate" +seed=3 +stall=25
kill_check accumulator_slot_l3 l3_93 detect_accumulate.sv accumulator_range_l3_tb "$three_lane_sum $wide $gate" \
  +seed=3 +stall=25
fft="rtl/fft_pipeline.sv rtl/fft_butterfly_stage.sv rtl/fft_twiddle.sv rtl/complex_multiplier.sv"
kill_check fft_twiddle_inverse l3_97 fft_twiddle.sv fft_pipeline_tb "tests/unit/fft/fft_pipeline_tb.sv $fft $gate" \
  +seed=1

# Survivor 106 of the three-lane draw, by the register interface unit test with stopped held through a core reset
pass_line="^[0-9]* passed, 0 failed$"
fail_line="FAIL core reset seen while stopped is still high"
kill_check ahb_core_reset_l3 l3_106 ahb_registers.sv ahb_registers_tb \
  "tests/unit/ahb/ahb_registers_tb.sv tests/unit/ahb/core_responder.sv rtl/ahb_registers.sv rtl/synchronizer.sv rtl/reset_synchronizer.sv"

# Survivor 90 of the three-lane draw, by the three-lane bring-up test
design=$(python3 -c 'import json; print(" ".join(json.load(open("designs/render_engine_l3.json"))["files"]))')
core="$design rtl/sim/ICGx1_ASAP7_75t_L.v rtl/sim/fakeram7_256x32.v rtl/sim/fakeram_256x128.v"
core="$core tests/unit/core/core_tb.sv tests/unit/core/core_tb_l3.sv"
pass_line="^BENCH PASS$"
fail_line="image beats checked, [1-9][0-9]* failures"
kill_check core_fabric_reset_l3 l3_90 output_stage.sv core_tb_l3 "$core" +case=tests/cases/shift_saturation +fabric_reset

# Survivor 30 of the three-lane draw, a drain read in every cycle, by the macro access count of the bring-up test
fail_line="accumulator asked for [34] accesses in four cycles"
kill_check core_drain_rate_l3 l3_30 output_stage.sv core_tb_l3 "$core" +case=tests/cases/random_2

# Lane hold checks of the bring-up test, each on a mutant that breaks one rule of the hold
fail_line="where the schedule gives 1"
kill_check core_hold_never_l3 hold_never sequencer.sv core_tb_l3 "$core" +case=tests/cases/random_2
fail_line="lane [12] stall is 1 in round [03] where the schedule gives 0"
kill_check core_hold_early_l3 hold_early sequencer.sv core_tb_l3 "$core" +case=tests/cases/random_2
fail_line="lane [12] stall is 1 in round 0 where the schedule gives 0"
kill_check core_hold_count_stall_l3 hold_count_stall sequencer.sv core_tb_l3 "$core" +case=tests/cases/random_6
fail_line="lane [12] stall is 1 in round 1 where the schedule gives 0"
kill_check core_hold_kept_l3 hold_kept sequencer.sv core_tb_l3 "$core" +case=tests/cases/random_2
fail_line="took a mask sample (1)"
kill_check core_hold_mask_l3 hold_mask render_engine.sv core_tb_l3 "$core" +case=tests/cases/random_2
fail_line="or a pass-2 start (1) while held"
kill_check core_hold_pass2_l3 hold_pass2 sequencer.sv core_tb_l3 "$core" +case=tests/cases/random_2
fail_line="still held after the last tile left"
kill_check core_hold_idle_l3 hold_idle sequencer.sv core_tb_l3 "$core" +case=tests/cases/random_2
fail_line="held while its FFT still gives samples"
kill_check core_hold_drain_l3 hold_drain sequencer.sv core_tb_l3 "$core" +case=tests/cases/random_2
fail_line="tile [0-9]* beat [0-9]*: got"
kill_check core_hold_soon_l3 hold_soon sequencer.sv core_tb_l3 "$core" +case=tests/cases/random_2
kill_check core_absent_eigenvalue_l3 absent_eigenvalue detect_accumulate.sv core_tb_l3 "$core" \
  +case=tests/cases/random_2 +force_output

# No lane is held at two lanes
two_lane_design=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
core_two_lanes="$two_lane_design rtl/sim/ICGx1_ASAP7_75t_L.v rtl/sim/fakeram7_256x32.v rtl/sim/fakeram_256x128.v"
core_two_lanes="$core_two_lanes tests/unit/core/core_tb.sv"
fail_line="lane [01] stall is 1 in round [0-9] where the schedule gives 0"
kill_check core_hold_two_lanes hold_two_lanes sequencer.sv core_tb "$core_two_lanes" +case=tests/cases/random_2

# Survivors of the compact block's draw, at two lanes. 14, 93 and 97 are the three-lane draw's 15, 93
# and 97 on units that take no lane count; 26 and 90 are its 30 and 90, here by the two-lane bring-up
# test; 104 and 105 are its 106 and 107, 104 on the register interface, whose line the ID patch leaves
# as it is, and 105 with its proof in tests/mutants_compact.mk; 29 is new.
pass_line=
fail_line=
kill_check mask_spectrum_stall25_compact compact_14 mask_spectrum.sv mask_spectrum_tb \
  "tests/mutants/mask_spectrum_tb.sv rtl/mask_spectrum.sv $wide $gate" +seed=3 +stall=25
kill_check accumulator_slot_compact compact_93 detect_accumulate.sv accumulator_range_tb \
  "tests/mutants/accumulator_range_tb.sv rtl/detect_accumulate.sv $wide $gate" +seed=3 +stall=25
kill_check fft_twiddle_inverse_compact compact_97 fft_twiddle.sv fft_pipeline_tb \
  "tests/unit/fft/fft_pipeline_tb.sv $fft $gate" +seed=1
kill_check butterfly_rotate_compact compact_29 fft_butterfly_stage.sv butterfly_rotate_tb \
  "tests/mutants/butterfly_rotate_tb.sv rtl/fft_butterfly_stage.sv $gate"
pass_line="^[0-9]* passed, 0 failed$"
fail_line="FAIL core reset seen while stopped is still high"
kill_check ahb_core_reset_compact compact_104 ahb_registers.sv ahb_registers_tb \
  "tests/unit/ahb/ahb_registers_tb.sv tests/unit/ahb/core_responder.sv rtl/ahb_registers.sv rtl/synchronizer.sv rtl/reset_synchronizer.sv"
pass_line="^BENCH PASS$"
fail_line="image beats checked, [1-9][0-9]* failures"
kill_check core_fabric_reset_compact compact_90 output_stage.sv core_tb "$core_two_lanes" \
  +case=tests/cases/shift_saturation +fabric_reset
fail_line="accumulator asked for [34] accesses in four cycles"
kill_check core_drain_rate_compact compact_26 output_stage.sv core_tb "$core_two_lanes" +case=tests/cases/random_2
pass_line=
fail_line=

# Upper clamp of the imaginary product, a survivor of release 1.0's draw
kill_check multiplier_clamp clamp complex_multiplier.sv multiplier_clamp_tb \
  "tests/mutants/multiplier_clamp_tb.sv rtl/complex_multiplier.sv $gate" +seed=7

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
