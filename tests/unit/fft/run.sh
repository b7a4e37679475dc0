#!/bin/sh
# FFT unit tests

set -u
cd "$(dirname "$0")/../../.."
build=${FFT_BUILD_DIR:-build/fft/unit}
mkdir -p "$build"
passed=0
failed=0

# Run one testbench and count it by its closing PASS line and exit status
run() {
  name=$1
  shift
  echo "fft unit: running $name"
  if tools/sim_unit.sh "$@" > "$build/$name.log" 2>&1 && grep -q ": PASS," "$build/$name.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  grep -E ": (PASS|FAIL)" "$build/$name.log" || tail -n 5 "$build/$name.log"
}

# List the sources
printf '%s\n' tests/unit/fft/complex_multiplier_tb.sv rtl/complex_multiplier.sv rtl/clock_gate.sv \
  rtl/sim/ICGx1_ASAP7_75t_L.v > "$build/multiplier.f"
printf '%s\n' tests/unit/fft/fft_pipeline_tb.sv rtl/fft_pipeline.sv rtl/fft_butterfly_stage.sv \
  rtl/fft_twiddle.sv rtl/complex_multiplier.sv rtl/clock_gate.sv rtl/sim/ICGx1_ASAP7_75t_L.v > "$build/fft.f"

# Check the multiplier against the model's products
if python3 tests/unit/fft/multiplier_vectors.py "$build/multiplier.hex"; then
  run complex_multiplier "$build/multiplier.f" complex_multiplier_tb "+vectors=$build/multiplier.hex" +seed=1
else
  echo "fft unit: multiplier vectors could not be made"
  failed=$((failed + 1))
fi

# Check the pipeline against the pass streams, from several seeds
for seed in 1 2 3; do
  run "fft_pipeline_seed$seed" "$build/fft.f" fft_pipeline_tb "+seed=$seed"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
