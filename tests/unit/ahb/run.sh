#!/bin/sh
# Register interface unit test

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
# Take another build folder or register interface source if given
build=${AHB_BUILD_DIR:-$root/build/ahb}
registers=${AHB_REGISTERS_RTL:-$root/rtl/ahb_registers.sv}
seed=${SEED:-1}
top=ahb_registers_tb
sources="$root/tests/unit/ahb/ahb_registers_tb.sv
$root/tests/unit/ahb/core_responder.sv
$registers
$root/rtl/synchronizer.sv
$root/rtl/reset_synchronizer.sv"
mkdir -p "$build"

# Pass a run only on a clean exit and a closing line with no failed case
judge() {
    name=$1
    status=$2
    log=$3
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
    case "$status:$summary" in
        "0:"*" passed, 0 failed")
            echo "ahb unit: $name: $summary"
            return 0
            ;;
    esac
    grep -E 'FAIL|Error|error' "$log" | head -n 20
    echo "ahb unit: $name failed (exit $status, closing line '${summary}'), log in $log"
    return 1
}

passed=0
failed=0

# Run in four states with the team simulator
echo "ahb unit: four-state simulation, seed $seed"
# shellcheck disable=SC2086
"$root/tools/simulate.sh" "$build/four_state" "$top" "$seed" $sources > "$build/four_state.log" 2>&1
if judge "four-state simulation" $? "$build/four_state.log"; then
    passed=$((passed + 1))
else
    failed=$((failed + 1))
fi

# Run in two states as the sign-off bench does
echo "ahb unit: Verilator build and run, seed $seed"
if ! command -v verilator >/dev/null 2>&1; then
    echo "verilator is not installed" > "$build/verilator.log"
    status=1
else
    # shellcheck disable=SC2086
    verilator --binary --timing -Wno-fatal -j 4 --top-module "$top" -Mdir "$build/verilator" \
        $sources > "$build/verilator.log" 2>&1
    status=$?
    if [ "$status" -eq 0 ]; then
        "$build/verilator/V$top" "+verilator+seed+$seed" > "$build/verilator.log" 2>&1
        status=$?
    fi
fi
if judge "Verilator" "$status" "$build/verilator.log"; then
    passed=$((passed + 1))
else
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
