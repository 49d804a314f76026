#!/bin/sh
# Correlator and window bank unit run

set -e

acc_count=${1:-16}
seed=${2:-1}
pulses=${3:-60}

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIR:-$repo/rtl}
work=${WORK:-$repo/build/unit/window/acc$acc_count}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# Simulate the clock gate wrapper with the kit's functional cell model, or with CLOCK_GATE when given
clock_gate=${CLOCK_GATE:-$rtl/pca_clock_gate.sv}

mkdir -p "$work"

# Write the stimulus and the expected beats
echo "run.sh: stimulus for ACC_COUNT $acc_count, seed $seed, $pulses pulses"
python3 "$here/make_stimulus.py" --acc-count "$acc_count" --seed "$seed" --pulses "$pulses" --out "$work/seed$seed"

# Build the testbench once per ACC_COUNT
echo "run.sh: building in $work"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
  --top-module window_tb -GACC_COUNT="$acc_count" --Mdir "$work/obj" -o window_tb \
  "$clock_gate" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
  "$rtl/pca_correlator.sv" "$rtl/pca_window_accumulator.sv" "$rtl/pca_window_bank.sv" \
  "$here/window_tb.sv" > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; exit 1; }

# Run and look for the pass line
"$work/obj/window_tb" +data="$work/seed$seed" | tee "$work/seed$seed/run.log"
grep -q "window_tb: PASS" "$work/seed$seed/run.log"
