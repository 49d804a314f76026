#!/bin/sh
# Statistics, output and register unit runs

set -e

seed=${1:-1}

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIR:-$repo/rtl}
work=${WORK:-$repo/build/unit/back}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# Simulate the clock gate wrapper with the kit's functional cell model, or with CLOCK_GATE when given
clock_gate=${CLOCK_GATE:-$rtl/pca_clock_gate.sv}
cell_models="$cells/primitives.v $cells/sky130_fd_sc_hd.v"
if [ -n "$CLOCK_GATE" ]; then
  cell_models=""
fi

mkdir -p "$work"
failed=0

# Build one testbench
build() {
  name=$1
  shift
  echo "run.sh: building $name in $work/$name"
  mkdir -p "$work/$name"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
    --top-module "${name}_tb" --Mdir "$work/$name/obj" -o "${name}_tb" \
    "$clock_gate" $cell_models "$@" "$here/${name}_tb.sv" > "$work/$name/build.log" 2>&1 \
    || { tail -20 "$work/$name/build.log"; exit 1; }
}

# Generate, simulate and check one scenario
run() {
  name=$1
  scenario=$2
  case_seed=$3
  case_path="$work/$name/$scenario$case_seed"
  echo "run.sh: $name $scenario seed $case_seed"
  python3 "$here/${name}_check.py" generate "$scenario" "$case_seed" "$case_path.txt"
  "$work/$name/obj/${name}_tb" +stimulus="$case_path.txt" +trace="$case_path.trace" > "$case_path.log" 2>&1 \
    || { tail -5 "$case_path.log"; failed=1; return; }
  if grep -q "Error" "$case_path.log"; then
    grep "Error" "$case_path.log" | head -5
    failed=1
  fi
  grep -h "macro clocks" "$case_path.log" || true
  python3 "$here/${name}_check.py" check "$case_path.txt" "$case_path.trace" || failed=1
}

build stats "$rtl/pca_stats.sv" "$rtl/pca_stats_lane.sv" "$rtl/pca_sram_bank.sv" \
  "$repo/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v" "$here/../front/macro_clock_check.sv"
# Drive rst_n where the output unit synchronizes its own copy of the reset (release 2.0)
release_copy=""
if grep -Eq "input +logic +rst_n" "$rtl/pca_result_out.sv"; then
  release_copy="-DRELEASE_COPY"
fi
build result_out $release_copy "$rtl/pca_result_out.sv"
build regs "$rtl/pca_regs.sv"

run stats random "$seed"
run stats random $((seed + 1))
run stats long "$seed"
run result_out stall "$seed"
run result_out stall $((seed + 1))
run result_out fill "$seed"
run result_out host_stall "$seed"
run result_out stride16 "$seed"
run result_out stride16 $((seed + 1))
run regs random "$seed"

if [ "$failed" -ne 0 ]; then
  echo "run.sh: FAIL"
  exit 1
fi
echo "run.sh: PASS"
