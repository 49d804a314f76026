#!/bin/bash
# Latency record run
set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
build="${BUILD_DIR:-$root/build/latency}"
rtl="${RTL_DIR:-rtl}"
kit="${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
mkdir -p "$build"
cd "$root"

# Build with the kit's functional cell models
echo "building the latency testbench in $build from $rtl"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL -DUNIT_DELAY= \
  --top-module latency_tb -Mdir "$build" -o latency_tb \
  tests/latency/latency_tb.sv "$rtl"/*.sv tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v \
  "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v" > "$build/build.log" 2>&1 || {
  grep -E "^%Error" "$build/build.log" | head -20
  echo "LATENCY FAIL: the build failed"
  exit 1
}

# Run and keep the table
echo "running"
"$build/latency_tb" | grep -v "^- " | tee "$build/latency.log"
grep -q "^LATENCY PASS" "$build/latency.log"
