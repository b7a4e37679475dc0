#!/bin/sh
# Kernel lane proof

set -u
cd "$(dirname "$0")/../.."
lanes=${PROOF_LANES:-2}
build=${MUTANT_BUILD_DIR:-build/mutants}/kernel_lane_proof
[ "$lanes" = 2 ] || build=${build}_l$lanes
level_steps=${LEVEL_STEPS:-3}
longest=${MAX_LEVEL_STEPS:-}
registers=${REGISTER_INTERFACE:-rtl/ahb_registers.sv}
synchronizers=${SYNCHRONIZERS:-ideal}
time_limit=${PROOF_TIME_LIMIT:-300}
export TMPDIR=${TMPDIR:-/tmp}
start=$(date +%s)

# Stop on a failed step
check() {
  if [ "$1" -ne 0 ]; then
    echo "FAIL kernel lane proof: $2, see $build"
    exit 1
  fi
}

rm -rf "$build"
mkdir -p "$build"
check $? "no build folder"
[ -f "$registers" ]
check $? "no file $registers"
[ "$lanes" -eq 2 ] || [ "$lanes" -eq 3 ]
check $? "PROOF_LANES must be 2 or 3"

# List the sources of both sides
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
check $? "design.json gives no source list"
files=$(echo "$files" | sed "s#rtl/ahb_registers.sv#$registers#")
case $synchronizers in
  ideal)
    ;;
  late)
    files=$(echo "$files" | sed \
      -e "s#rtl/synchronizer.sv#tests/mutants/late_synchronizer.sv#" \
      -e "s#rtl/reset_synchronizer.sv#tests/mutants/late_reset_synchronizer.sv#")
    ;;
  *)
    check 1 "SYNCHRONIZERS must be ideal or late"
    ;;
esac
python3 tests/mutants/mutate.py 100 "$build/mutant"
check $? "mutant 100 could not be made"
mutated=$(echo "$files" | sed "s#rtl/kernel_access.sv#$build/mutant/kernel_access.sv#")
models="rtl/sim/ICGx1_ASAP7_75t_L.v rtl/sim/fakeram7_256x32.v rtl/sim/fakeram_256x128.v"
if [ "$level_steps" -eq 0 ]; then
  clocks="both clocks free"
elif [ -n "$longest" ]; then
  clocks="hclk levels of $level_steps to $longest steps"
else
  clocks="hclk levels of at least $level_steps steps"
fi
echo "kernel lane proof: $lanes lanes, $registers, $synchronizers synchronizers, $clocks"

# Cut out the datapath units and free their outputs
# The late synchronizers leave their choice of a missed edge undriven. It is
# made an input of each side here, so that the miter gives both the same one.
side() {
  printf '%s\n' \
    "read_slang --keep-hierarchy --ignore-assertions --top render_engine -G LANES=$lanes -Irtl $1 $models" \
    "hierarchy -top render_engine" \
    "cd render_engine" \
    "select -set cut t:lane\$* t:mask_spectrum\$* t:tile_buffer\$* t:detect_accumulate\$* t:output_stage\$*" \
    "expose @cut %ci1 w:* %i" \
    "delete @cut" \
    "cd" \
    "hierarchy -top render_engine" \
    "proc" \
    "flatten" \
    "expose -input w:*.miss" \
    "opt_clean" \
    "setundef -undriven -expose" \
    "rename render_engine $2"
}

# Build the miter of the RTL and the mutant
# Both sides start with every register at zero. The resets are free inputs,
# so every state that a reset sequence reaches from there is covered.
{
  side "$files" gold
  echo "design -stash gold"
  side "$mutated" gate
  echo "design -copy-from gold -as gold gold"
  echo "miter -equiv -flatten -make_assert gold gate miter"
  echo "hierarchy -top miter"
  echo "setundef -zero -init"
  echo "opt -fast"
  echo "write_rtlil $build/miter.il"
} > "$build/miter.ys"
echo "kernel lane proof: building the miter"
yosys -q -l "$build/miter.log" -s "$build/miter.ys"
check $? "the miter could not be built"
python3 tests/mutants/clock_harness.py "$build/miter.il" "$build/proof_top.v" "$level_steps" $longest
check $? "the clock harness could not be written"

# Turn the clocks into logic of the global clock
cat > "$build/model.ys" <<SCRIPT
read_rtlil $build/miter.il
read_verilog -formal $build/proof_top.v
prep -top proof_top
hierarchy -smtcheck
rename -witness
scc -select
simplemap
select -clear
memory_nordff
clk2fflogic
opt_clean
formalff -setundef -clk2ff -ff2anyinit -hierarchy
chformal -live -fair -cover -remove
opt_clean
setundef -undriven -anyseq
opt -fast
rename -witness
opt_clean
write_rtlil $build/model.il
flatten
setattr -unset keep
delete -output
opt -full
techmap
opt -fast
memory_map -formal
formalff -clk2ff -ff2anyinit
simplemap
dffunmap
aigmap
opt_clean
write_aiger -I -B -zinit -no-startoffset -map $build/model.aim -ywmap $build/model.ywa $build/model.aig
SCRIPT
echo "kernel lane proof: writing the model"
yosys -q -l "$build/model.log" -s "$build/model.ys"
check $? "the model could not be written"

# Merge the registers that the two sides share, then run PDR
# Signal correspondence proves by induction which registers of the two sides
# are equal, which leaves PDR a model of less than half the size.
echo "kernel lane proof: running PDR for at most $time_limit s"
yosys-abc -c "read_aiger $build/model.aig; strash; print_stats; scorr; dc2; scorr; print_stats; pdr -T $time_limit; print_status; write_cex -a $build/trace.aiw" \
  > "$build/pdr.log" 2>&1
check $? "the model checker stopped"
grep "i/o =" "$build/pdr.log" | sed 's/^.*i\/o/kernel lane proof: i\/o/'
seconds=$(($(date +%s) - start))

# Decide on the result line
if grep -q "^Property proved" "$build/pdr.log"; then
  echo "PASS kernel lane proof: mutant 100 unobservable, $lanes lanes, $clocks ($seconds s)"
  exit 0
fi
if grep -q "was asserted in frame" "$build/pdr.log"; then
  step=$(sed -n 's/^.*was asserted in frame \([0-9]*\).*$/\1/p' "$build/pdr.log")
  echo "FAIL kernel lane proof: the outputs differ at step $step, $clocks ($seconds s)"

  # Replay the counterexample into a waveform
  if yosys-witness aiw2yw "$build/trace.aiw" "$build/model.ywa" "$build/trace.yw" > "$build/replay.log" 2>&1 \
      && yosys -q -l "$build/replay.log" -p "read_rtlil $build/model.il; sim -q -r $build/trace.yw -vcd $build/trace.vcd" > /dev/null 2>&1; then
    echo "kernel lane proof: counterexample in $build/trace.vcd"
  fi
  exit 1
fi
echo "FAIL kernel lane proof: undecided, $clocks ($seconds s), see $build/pdr.log"
exit 1
