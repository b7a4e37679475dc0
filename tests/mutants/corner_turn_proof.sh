#!/bin/sh
# Corner turn mutant proof

set -u
cd "$(dirname "$0")/../.."
build=${MUTANT_BUILD_DIR:-build/mutants}/corner_turn_proof
mutant=${MUTANT:-98}
test_mode=${TEST_MODE:-low}
time_limit=${PROOF_TIME_LIMIT:-240}
export TMPDIR=${TMPDIR:-/tmp}
start=$(date +%s)

# Stop on a failed step
check() {
  if [ "$1" -ne 0 ]; then
    echo "FAIL corner turn proof: $2, see $build"
    exit 1
  fi
}

rm -rf "$build"
mkdir -p "$build"
check $? "no build folder"
case $test_mode in
  low)
    test_mode_free=0
    ;;
  free)
    test_mode_free=1
    ;;
  *)
    check 1 "TEST_MODE must be low or free"
    ;;
esac

# Make the mutant, which must change the corner turn
python3 tests/mutants/mutate.py "$mutant" "$build/mutant" > "$build/mutate.log" 2>&1
check $? "mutant $mutant could not be made"
[ -f "$build/mutant/corner_turn.sv" ]
check $? "mutant $mutant does not change rtl/corner_turn.sv"
sources="rtl/transpose_4x4.sv rtl/sram_256x128.sv rtl/clock_gate.sv rtl/sim/ICGx1_ASAP7_75t_L.v rtl/sim/fakeram_256x128.v"
echo "corner turn proof: mutant $mutant, test_mode $test_mode"

# Cut out the macro of each side
# Its inputs become outputs of the side, and its read data a free input that
# the check gives both sides.
side() {
  printf '%s\n' \
    "read_slang --threads 1 --keep-hierarchy --ignore-assertions --top corner_turn $1 $sources" \
    "hierarchy -top corner_turn" \
    "setattr -mod -set keep_hierarchy 1 fakeram_256x128*" \
    "proc" \
    "flatten" \
    "select -set macro t:fakeram_256x128*" \
    "select -assert-count 1 @macro" \
    "expose @macro %ci1 w:* %i" \
    "delete @macro" \
    "hierarchy -top corner_turn" \
    "setundef -undriven -expose" \
    "rename corner_turn corner_turn_$2"
}

# Build both sides and the check around them
# The memories are mapped to registers first, so that every register, the
# collect and transpose registers included, starts at zero. reset is a free
# input, so every state that a reset sequence reaches from there is covered.
{
  side rtl/corner_turn.sv gold
  echo "design -stash gold"
  side "$build/mutant/corner_turn.sv" gate
  echo "design -copy-from gold -as corner_turn_gold corner_turn_gold"
  echo "read_verilog -formal tests/mutants/corner_turn_check.v"
  echo "hierarchy -top corner_turn_check -chparam TEST_MODE_FREE $test_mode_free"
  echo "proc"
  echo "flatten"
  echo "memory_map"
  echo "setundef -zero -init"
  echo "opt -fast"
  echo "write_rtlil $build/design.il"
} > "$build/design.ys"
echo "corner turn proof: building the design"
yosys -q -l "$build/design.log" -s "$build/design.ys"
check $? "the design could not be built"

# Turn the clock and the gated clocks into logic of the global clock
cat > "$build/model.ys" <<SCRIPT
read_rtlil $build/design.il
prep -top corner_turn_check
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
echo "corner turn proof: writing the model"
yosys -q -l "$build/model.log" -s "$build/model.ys"
check $? "the model could not be written"

# Merge the registers that the two sides share, then run PDR
# The outer limit only stops a run that ignores its own.
echo "corner turn proof: running PDR for at most $time_limit s"
timeout $((time_limit + 30)) yosys-abc -c "read_aiger $build/model.aig; strash; print_stats; scorr; dc2; scorr; print_stats; pdr -T $time_limit; print_status; write_cex -a $build/trace.aiw" \
  > "$build/pdr.log" 2>&1
check $? "the model checker stopped"
grep "i/o =" "$build/pdr.log" | sed 's/^.*i\/o/corner turn proof: i\/o/'
seconds=$(($(date +%s) - start))

# Decide on the result line
if grep -q "^Property proved" "$build/pdr.log"; then
  echo "PASS corner turn proof: mutant $mutant unobservable, test_mode $test_mode ($seconds s)"
  exit 0
fi
if grep -q "was asserted in frame" "$build/pdr.log"; then
  step=$(sed -n 's/^.*was asserted in frame \([0-9]*\).*$/\1/p' "$build/pdr.log")
  echo "FAIL corner turn proof: mutant $mutant differs at step $step, test_mode $test_mode ($seconds s)"

  # Replay the counterexample into a waveform
  if yosys-witness aiw2yw "$build/trace.aiw" "$build/model.ywa" "$build/trace.yw" > "$build/replay.log" 2>&1 \
      && yosys -q -l "$build/replay.log" -p "read_rtlil $build/model.il; sim -q -r $build/trace.yw -vcd $build/trace.vcd" > /dev/null 2>&1; then
    echo "corner turn proof: counterexample in $build/trace.vcd"
  fi
  exit 1
fi
echo "FAIL corner turn proof: undecided, test_mode $test_mode ($seconds s), see $build/pdr.log"
exit 1
