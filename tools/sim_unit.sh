#!/bin/sh
# Unit testbench simulation

# Run one testbench top from a file list with the simulator. The remaining
# words are plusargs. The exit status is non-zero on $error, $fatal or a
# failed assertion.
set -eu
list=$1
top=$2
shift 2
# Pin the simulator's threads, so that a run takes the same share of the
# machine beside the other check streams
exec poppy sim --threads 2 --build-threads 2 -f "$list" --top "$top" "$@"
