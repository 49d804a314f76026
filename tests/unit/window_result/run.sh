#!/bin/sh
# Run the window result unit testbench
#
# Usage: run.sh [SEED [WINDOWS]]

set -e

seed=${1:-1}
windows=${2:-4000}

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIR:-$repo/rtl}
work=${WORK:-$repo/build/unit/window_result}

mkdir -p "$work"

# Write the stimulus and the expected beats
echo "run.sh: stimulus for seed $seed, $windows windows"
python3 "$here/make_vectors.py" --seed "$seed" --windows "$windows" --out "$work/seed$seed"

# Build the testbench from scratch
echo "run.sh: building in $work"
rm -rf "$work/obj"
verilator --binary --timing -j 4 -Wall -Wno-fatal --top-module window_result_tb --Mdir "$work/obj" \
  -o window_result_tb "$rtl/pca_cordic.sv" "$rtl/pca_result_divider.sv" \
  "$rtl/pca_window_result.sv" "$here/window_result_tb.sv" > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; exit 1; }

# Run and look for the pass line
"$work/obj/window_result_tb" +data="$work/seed$seed" | tee "$work/seed$seed/run.log"
grep -q "window_result_tb: PASS" "$work/seed$seed/run.log"
