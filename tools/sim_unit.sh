#!/bin/sh
# Unit testbench simulation

# Run one testbench top from a file list with the simulator. The remaining
# words are plusargs. The exit status is non-zero on $error, $fatal or a
# failed assertion.
set -eu
list=$1
top=$2
shift 2
exec poppy sim -f "$list" --top "$top" "$@"
