#!/bin/sh
# Four-state testbench simulation

set -eu

if [ $# -lt 4 ]; then
    echo "usage: tools/simulate.sh BUILD_DIR TOP SEED SOURCE..." >&2
    exit 2
fi
build_dir=$1
top=$2
seed=$3
shift 3

if ! command -v poppy >/dev/null 2>&1; then
    echo "simulate: poppy is not installed" >&2
    exit 1
fi

# Compile and run in one call, with threads pinned so that runs repeat
mkdir -p "$build_dir"
exec poppy sim --cache "$build_dir/cache" --threads 4 --build-threads 4 \
    --top "$top" --seed "$seed" "$@"
