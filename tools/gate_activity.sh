#!/bin/sh
# Gate-level activity of a time window

set -eu

if [ $# -lt 7 ]; then
    echo "usage: tools/gate_activity.sh BUILD_DIR TOP FILE_LIST SCOPE FROM_PS TO_PS SAIF [PLUSARG...]" >&2
    exit 2
fi
build_dir=$1
top=$2
list=$3
scope=$4
from_ps=$5
to_ps=$6
saif=$7
shift 7

if ! command -v poppy >/dev/null 2>&1; then
    echo "gate_activity: poppy is not installed" >&2
    exit 1
fi

# Count toggles below the scope from FROM_PS and end the run at TO_PS
# Times are in ticks, which are picoseconds under the testbench's 1ns/1ps.
mkdir -p "$build_dir"
status="$build_dir/status.txt"
rm -f "$status" "$saif"
code=0
poppy sim --threads 4 --build-threads 4 -nospecify \
    --top "$top" -f "$list" --status "$status" --status-ended \
    --activity "$saif" --activity-scope "$scope" --activity-from "$from_ps" -timeout "$to_ps" "$@" || code=$?

# Judge the run by its status, because poppy exits 1 when -timeout ends it
# A clean stop reads "stopped 0" and "timeout TO_PS"; an error or an earlier $finish reads otherwise.
if [ -f "$status" ] && [ "$(sed -n 1p "$status")" = "stopped 0" ] && [ "$(sed -n 2p "$status")" = "timeout $to_ps" ]; then
    echo "gate_activity: stopped at $to_ps ps with no error"
    exit 0
fi
echo "gate_activity: the run did not stop cleanly at $to_ps ps (exit code $code, status:" \
    "$(cat "$status" 2>/dev/null | tr '\n' ' '))" >&2
exit 1
