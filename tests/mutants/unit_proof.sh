#!/bin/sh
# Unit mutant proof

set -u
cd "$(dirname "$0")/../.."
if [ $# -lt 2 ]; then
  echo "usage: tests/mutants/unit_proof.sh MUTANT UNIT [PARAMETER=VALUE...]" >&2
  exit 2
fi
mutant=$1
unit=$2
shift 2
parameters=$*
label=$(echo "$unit $parameters" | sed "s/ *$//; s/[ =]/_/g")
named="$unit${parameters:+ $parameters}"
test_mode=${TEST_MODE:-low}
probe=${PROBE:-}
build=${MUTANT_BUILD_DIR:-build/mutants}/unit_proof/$mutant/$label${probe:+_probe}_test_mode_$test_mode
time_limit=${PROOF_TIME_LIMIT:-240}
export TMPDIR=${TMPDIR:-/tmp}
start=$(date +%s)

# Stop on a failed step
check() {
  if [ "$1" -ne 0 ]; then
    echo "FAIL unit proof: $2, see $build"
    exit 1
  fi
}

rm -rf "$build"
mkdir -p "$build"
check $? "no build folder"
[ "$test_mode" = low ] || [ "$test_mode" = free ]
check $? "TEST_MODE must be low or free"

# Make the mutant and put it in place of its file
python3 tests/mutants/mutate.py "$mutant" "$build/mutant" > "$build/mutate.log" 2>&1
check $? "mutant $mutant could not be made"
changed=$(ls "$build/mutant")
[ "$(echo "$changed" | wc -w)" -eq 1 ]
check $? "mutant $mutant changes no file or more than one"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
check $? "design.json gives no source list"
mutated=$(echo "$files" | sed "s#rtl/$changed#$build/mutant/$changed#")
[ "$mutated" != "$files" ]
check $? "rtl/$changed is not a source of the design"

# Give both copies the probe port, which alone is then compared
seen="the ports"
if [ -n "$probe" ]; then
  mkdir -p "$build/gold" "$build/gate"
  python3 "$probe" "rtl/$changed" "$build/gold/$changed" > "$build/probe.log" 2>&1 \
    && python3 "$probe" "$build/mutant/$changed" "$build/gate/$changed" >> "$build/probe.log" 2>&1
  check $? "$probe could not add its probe"
  files=$(echo "$files" | sed "s#rtl/$changed#$build/gold/$changed#")
  mutated=$(echo "$mutated" | sed "s#$build/mutant/$changed#$build/gate/$changed#")
  seen="the probe"
fi
models="rtl/sim/ICGx1_ASAP7_75t_L.v rtl/sim/fakeram7_256x32.v rtl/sim/fakeram_256x128.v"
overrides=""
for parameter in $parameters; do
  overrides="$overrides -G $parameter"
done
echo "unit proof: mutant $mutant in rtl/$changed, unit $named, test_mode $test_mode, comparing $seen"

# Cut out any macro of each side
# Its inputs become outputs of the side, compared at every step, and its read
# data a free input that both sides share.
side() {
  printf '%s\n' \
    "read_slang --threads 1 --keep-hierarchy --ignore-assertions --top $unit $overrides -Irtl $1 $models" \
    "hierarchy -top $unit" \
    "setattr -mod -set keep_hierarchy 1 fakeram*" \
    "proc" \
    "flatten" \
    "select -set macro t:fakeram*" \
    "expose @macro %ci1 w:* %i" \
    "delete @macro" \
    ${probe:+"delete -output o:*"} \
    ${probe:+"expose w:probe"} \
    "hierarchy -top $unit" \
    "setundef -undriven -expose" \
    "rename $unit $2"
}

# Build the miter of the RTL and the mutant
# Every register starts at zero, and reset is a free input, so every state
# that a reset sequence reaches from there is covered.
{
  side "$files" gold
  echo "design -stash gold"
  side "$mutated" gate
  echo "design -copy-from gold -as gold gold"
  echo "miter -equiv -flatten -make_assert gold gate miter"
  echo "hierarchy -top miter"
  echo "memory_map"
  echo "setundef -zero -init"
  echo "opt -fast"
  echo "write_rtlil $build/miter.il"
} > "$build/miter.ys"
echo "unit proof: building the miter"
yosys -q -l "$build/miter.log" -s "$build/miter.ys"
check $? "the miter could not be built"

# Hold test_mode low, as in functional use, where every clock gate then follows its enable
held=""
if [ "$test_mode" = low ] && grep -q "input [0-9]* .in_test_mode$" "$build/miter.il"; then
  held="--low test_mode"
fi
# shellcheck disable=SC2086
python3 tests/mutants/clock_harness.py $held "$build/miter.il" "$build/proof_top.v" 1
check $? "the clock harness could not be written"

# Turn the clock and the gated clocks into logic of the global clock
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
echo "unit proof: writing the model"
yosys -q -l "$build/model.log" -s "$build/model.ys"
check $? "the model could not be written"

# Merge the registers that the two sides share
echo "unit proof: merging the shared registers"
yosys-abc -c "read_aiger $build/model.aig; strash; print_stats; scorr; dc2; scorr; print_stats; write_aiger $build/merged.aig" \
  > "$build/merge.log" 2>&1
check $? "the registers could not be merged"
grep "i/o =" "$build/merge.log" | sed 's/^.*i\/o/unit proof: i\/o/'
latches=$(grep "i/o =" "$build/merge.log" | tail -n 1 | sed -n 's/^.*lat = *\([0-9]*\).*$/\1/p')
[ -n "$latches" ]
check $? "the merged model has no size"

# Prove what is left, by SAT where no register differs, else by PDR
if [ "$latches" -eq 0 ]; then
  echo "unit proof: every register merged, proving the outputs by SAT"
  yosys-abc -c "read_aiger $build/merged.aig; iprove" > "$build/pdr.log" 2>&1
  check $? "the SAT check stopped"
  sed -i 's/^UNSATISFIABLE/Property proved (UNSATISFIABLE)/; s/^SATISFIABLE/Output 0 was asserted in frame 0 (SATISFIABLE)/' "$build/pdr.log"
else
  echo "unit proof: running PDR on $latches registers for at most $time_limit s"
  timeout $((time_limit + 30)) yosys-abc -c "read_aiger $build/model.aig; strash; scorr; dc2; scorr; pdr -T $time_limit; print_status; write_cex -a $build/trace.aiw" \
    > "$build/pdr.log" 2>&1
  check $? "the model checker stopped"
fi
seconds=$(($(date +%s) - start))

# Decide on the result line
if grep -q "^Property proved" "$build/pdr.log"; then
  echo "PASS unit proof: mutant $mutant unobservable at $seen of $named, test_mode $test_mode ($seconds s)"
  exit 0
fi
if grep -q "was asserted in frame" "$build/pdr.log"; then
  step=$(sed -n 's/^.*was asserted in frame \([0-9]*\).*$/\1/p' "$build/pdr.log")
  echo "FAIL unit proof: mutant $mutant changes $seen of $named at step $step, test_mode $test_mode ($seconds s)"

  # Replay the counterexample into a waveform
  if yosys-witness aiw2yw "$build/trace.aiw" "$build/model.ywa" "$build/trace.yw" > "$build/replay.log" 2>&1 \
      && yosys -q -l "$build/replay.log" -p "read_rtlil $build/model.il; sim -q -r $build/trace.yw -vcd $build/trace.vcd" > /dev/null 2>&1; then
    echo "unit proof: counterexample in $build/trace.vcd"
  fi
  exit 1
fi
echo "FAIL unit proof: undecided, mutant $mutant in $named ($seconds s), see $build/pdr.log"
exit 1
