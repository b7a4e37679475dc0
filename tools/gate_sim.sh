#!/bin/sh
# Gate-level netlist simulation

set -eu

if [ $# -lt 3 ]; then
    echo "usage: tools/gate_sim.sh BUILD_DIR TOP FILE_LIST [PLUSARG...]" >&2
    exit 2
fi
build_dir=$1
top=$2
list=$3
shift 3

if ! command -v poppy >/dev/null 2>&1; then
    echo "gate_sim: poppy is not installed" >&2
    exit 1
fi

# Run four-state and zero-delay, with the cell models' specify blocks off
mkdir -p "$build_dir"
exec poppy sim --threads 4 --build-threads 4 -nospecify \
    --top "$top" -f "$list" "$@"
