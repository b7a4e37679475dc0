#!/bin/sh
# Kernel command capture proof

set -u
cd "$(dirname "$0")/../.."
lanes=${PROOF_LANES:-2}
build=${MUTANT_BUILD_DIR:-build/mutants}/command_capture_proof
[ "$lanes" = 2 ] || build=${build}_l$lanes
level_steps=${LEVEL_STEPS:-4}
longest=${MAX_LEVEL_STEPS-4}
registers=${REGISTER_INTERFACE:-rtl/ahb_registers.sv}
synchronizers=${SYNCHRONIZERS:-late}
window=${CAPTURE_WINDOW:-3}
time_limit=${PROOF_TIME_LIMIT:-240}
export TMPDIR=${TMPDIR:-/tmp}
start=$(date +%s)

# Stop on a failed step
check() {
  if [ "$1" -ne 0 ]; then
    echo "FAIL command capture proof: $2, see $build"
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
[ "$level_steps" -gt 0 ]
check $? "LEVEL_STEPS must be at least 1, because the capture is found from the clk edges"
[ "$window" -ge 0 ] && [ "$window" -le 30 ]
check $? "CAPTURE_WINDOW must lie between 0 and 30"

# List the sources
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
models="rtl/sim/ICGx1_ASAP7_75t_L.v rtl/sim/fakeram7_256x32.v rtl/sim/fakeram_256x128.v"
if [ -n "$longest" ]; then
  clocks="hclk levels of $level_steps to $longest steps"
else
  clocks="hclk levels of at least $level_steps steps"
fi
echo "command capture proof: $lanes lanes, $registers, $synchronizers synchronizers, $clocks, window $window steps"

# Build the design with the check around it
# The datapath units are cut out and their outputs left free. The capture
# state and the command are brought out as ports for the check, and every
# input that the check leaves unconnected becomes free. Every register starts
# at zero, and the resets are free inputs.
cat > "$build/design.ys" <<SCRIPT
read_slang --threads 1 --keep-hierarchy --ignore-assertions --top render_engine -G LANES=$lanes -Irtl $files $models
hierarchy -top render_engine
cd render_engine
select -set cut t:lane\$* t:mask_spectrum\$* t:tile_buffer\$* t:detect_accumulate\$* t:output_stage\$*
expose @cut %ci1 w:* %i
delete @cut
cd
hierarchy -top render_engine
proc
flatten
expose -input w:*.miss
expose w:u_sequencer.u_kernel_access.state w:u_sequencer.u_kernel_access.request w:u_sequencer.u_kernel_access.acknowledge
expose w:u_sequencer.u_kernel_access.access_data
expose w:kernel_write w:kernel_index w:kernel_bin w:kernel_write_data
opt_clean
read_verilog -formal tests/mutants/command_capture_check.v
hierarchy -top command_capture_check -chparam WINDOW $window
proc
chformal -lower
flatten
setundef -undriven -expose
setundef -zero -init
opt -fast
# The clock harness drives a module named miter
rename command_capture_check miter
write_rtlil $build/design.il
SCRIPT
echo "command capture proof: building the design"
yosys -q -l "$build/design.log" -s "$build/design.ys"
check $? "the design could not be built"

# Write the clock harness
python3 tests/mutants/clock_harness.py "$build/design.il" "$build/proof_top.v" "$level_steps" $longest
check $? "the clock harness could not be written"

# Turn the clocks into logic of the global clock
cat > "$build/model.ys" <<SCRIPT
read_rtlil $build/design.il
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
echo "command capture proof: writing the model"
yosys -q -l "$build/model.log" -s "$build/model.ys"
check $? "the model could not be written"

# Run PDR
# The outer limit only stops a run that ignores its own.
echo "command capture proof: running PDR for at most $time_limit s"
timeout $((time_limit + 30)) yosys-abc -c "read_aiger $build/model.aig; strash; print_stats; scorr; dc2; scorr; print_stats; pdr -T $time_limit; print_status; write_cex -a $build/trace.aiw" \
  > "$build/pdr.log" 2>&1
check $? "the model checker stopped"
grep "i/o =" "$build/pdr.log" | sed 's/^.*i\/o/command capture proof: i\/o/'
seconds=$(($(date +%s) - start))

# Decide on the result line
if grep -q "^Property proved" "$build/pdr.log"; then
  echo "PASS command capture proof: no command change within $window steps of a capture, $lanes lanes, $clocks, $synchronizers synchronizers ($seconds s)"
  exit 0
fi
if grep -q "was asserted in frame" "$build/pdr.log"; then
  step=$(sed -n 's/^.*was asserted in frame \([0-9]*\).*$/\1/p' "$build/pdr.log")
  echo "FAIL command capture proof: counterexample at step $step, $clocks, window $window steps ($seconds s)"

  # Replay the counterexample into a waveform
  if yosys-witness aiw2yw "$build/trace.aiw" "$build/model.ywa" "$build/trace.yw" > "$build/replay.log" 2>&1 \
      && yosys -q -l "$build/replay.log" -p "read_rtlil $build/model.il; sim -q -r $build/trace.yw -vcd $build/trace.vcd" > /dev/null 2>&1; then
    echo "command capture proof: counterexample in $build/trace.vcd"
    python3 - "$build/trace.vcd" <<'REPORT'
import sys

# Name the flags that are set at the last step of the trace
flags = ("change_before", "change_after", "capture_mismatch")
codes = {}
values = {}
scope = []
for line in open(sys.argv[1]):
    words = line.split()
    if not words:
        continue
    if words[0] == "$scope":
        scope.append(words[2])
    elif words[0] == "$upscope":
        scope.pop()
    elif words[0] == "$var" and scope == ["proof_top", "dut"] and words[4] in flags:
        codes[words[3]] = words[4]
    elif words[0][0] in "01" and words[0][1:] in codes:
        values[codes[words[0][1:]]] = words[0][0]
    elif words[0][0] == "b" and len(words) == 2 and words[1] in codes:
        values[codes[words[1]]] = words[0][1:]
print("command capture proof: set at the last step: " + (" ".join(f for f in flags if values.get(f) == "1") or "none"))
REPORT
  fi
  exit 1
fi
echo "FAIL command capture proof: undecided, $clocks, window $window steps ($seconds s), see $build/pdr.log"
exit 1
