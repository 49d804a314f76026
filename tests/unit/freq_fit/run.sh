#!/bin/sh
# Run the frequency fit unit testbench against the model
#
# Usage: run.sh [SEEDS [PULSES [CASES]]]

set -e

seeds=${1-"1 2 3 4"}
pulses=${2:-30}
cases=${3-normalizer}

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIR:-$repo/rtl}
work=${WORK:-$repo/build/unit/freq_fit}

mkdir -p "$work"

# Build the testbench
echo "run.sh: building in $work"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module freq_fit_tb --Mdir "$work/obj" -o freq_fit_tb \
  "$rtl/pca_freq_fit.sv" "$here/freq_fit_tb.sv" > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; exit 1; }

# Run the bench on one folder of vectors and count the outcome
failed=0
passed=0
run_vectors() {
  "$work/obj/freq_fit_tb" +data="$1" > "$1/run.log"
  grep "^freq_fit_tb:" "$1/run.log"
  if grep -q "freq_fit_tb: PASS" "$1/run.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

# Write the vectors and run each seed
for seed in $seeds; do
  python3 "$here/make_vectors.py" --seed "$seed" --pulses "$pulses" --out "$work/seed$seed"
  run_vectors "$work/seed$seed"
done

# Run the directed cases
# A case whose vectors cannot be written counts as failed.
for case in $cases; do
  if python3 "$here/make_vectors.py" --case "$case" --out "$work/$case"; then
    run_vectors "$work/$case"
  else
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
test "$failed" -eq 0
