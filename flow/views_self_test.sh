#!/bin/bash
# Hand-off view checks on bad inputs
set -u
views=$VIEW_DIR
work=$FLOW_DIR/views_self_test
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# Expect a command to fail with a given message
expect_failure() {
    local name=$1 pattern=$2
    shift 2
    echo "=== $name"
    if "$@" > "$work/$name.log" 2>&1; then
        echo "$name: the check passed a bad input"
        failed=$((failed + 1))
    elif grep -q -- "$pattern" "$work/$name.log"; then
        grep -m 3 FAIL "$work/$name.log"
        echo "$name: fails as it must"
        passed=$((passed + 1))
    else
        tail -5 "$work/$name.log"
        echo "$name: failed without the expected message: $pattern"
        failed=$((failed + 1))
    fi
}

# Abstract with the shapes of ahb_addr[0] and ahb_addr[1] exchanged
python3 - "$views/$TOP.lef" "$work/swapped.lef" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
shape = lambda name: re.search(r"(  PIN " + re.escape(name) + r"\n.*?)(\bRECT\b[^;]*;)", text, re.S)
first, second = shape("ahb_addr[0]"), shape("ahb_addr[1]")
if not first or not second:
    sys.exit("FAIL: the abstract has no ahb_addr[0] or ahb_addr[1]")
spans = sorted([(first.start(2), first.end(2), second.group(2)), (second.start(2), second.end(2), first.group(2))], reverse=True)
for start, end, replacement in spans:
    text = text[:start] + replacement + text[end:]
open(sys.argv[2], "w").write(text)
PYTHON
expect_failure abstract_swapped_pins "pin ahb_addr\[0\]: its M5 shape" \
    python3 flow/check_abstract.py --lef "$work/swapped.lef" --gds "$views/$TOP.gds" --top "$MODULE"

# Slow-corner Liberty view measured as the fast one
echo "=== measuring the SS view as FF"
ARC_CORNER=FF ARC_SOURCE=liberty ARC_OUT="$work/liberty_FF.txt" ARC_LIBERTY="$views/${TOP}_SS.lib" ARC_LEF="$views/$TOP.lef" \
    SDC="$FLOW_DIR/undriven.sdc" $PNR_RUN -log "$work/arcs.log" flow/view_arcs.tcl > /dev/null || echo "the measurement itself failed"
expect_failure liberty_wrong_corner "arcs differ by more than" \
    python3 flow/compare_arcs.py --layout "$FLOW_DIR/arcs/layout_FF.txt" --liberty "$work/liberty_FF.txt" \
    --tolerance "$ARC_TOLERANCE" --out "$work/arcs.txt"

echo "$passed passed, $failed failed"
test "$failed" -eq 0
