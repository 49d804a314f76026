#!/bin/sh
# Ring node and crossing unit tests
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/ring/unit}
rtl=${RTL_DIR:-rtl}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
seeds=${SEEDS:-"1 2"}
tests="traffic clk_reset ring_reset both_resets ring_reset_frames cdc_direct"

# Build with the kit's functional cell models for the clock gates
echo "building the ring testbench in $build"
mkdir -p "$build"
cd "$root"
sed "s#^rtl/#$rtl/#" tests/unit/ring/files.f > "$build/files.f"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-SPECIFYIGN \
  -DFUNCTIONAL -DUNIT_DELAY= --x-assign unique --x-initial unique \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" -f "$build/files.f" \
  --top-module ring_tb --Mdir "$build/obj" -o ring_sim -j 4 > "$build/build.log" 2>&1

# Run every test from a random start state
failed=0
for seed in $seeds; do
  for test in $tests; do
    log="$build/$test.$seed.log"
    "$build/obj/ring_sim" +test=$test +seed=$seed +dump="$build/$test.$seed.dump" \
      +verilator+rand+reset+2 +verilator+seed+$seed > "$log" 2>&1 || true
    if grep -q "^RING PASS" "$log"; then
      echo "pass $test seed $seed: $(grep -v '^RING\|^test\|^- ' "$log" | tail -1)"
    else
      echo "FAIL $test seed $seed, see $log"
      failed=1
    fi
  done

  # Compare the traffic frames with the model
  if python3 tests/unit/ring/check_model.py "$build/traffic.$seed.dump" > "$build/model.$seed.log" 2>&1; then
    echo "pass model comparison seed $seed"
  else
    echo "FAIL model comparison seed $seed, see $build/model.$seed.log"
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "RING UNIT FAIL"
  exit 1
fi
echo "RING UNIT PASS"
