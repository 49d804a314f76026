#!/bin/sh
# Ring crossing at a short sample reset, with late synchronizer captures
#
# Usage: run.sh [RTL [PERIODS]]
#   RTL      folder with pca_ring_cdc.sv, pca_clock_gate.sv and pca_reset_sync_async.sv
#            (default build/pca-eco/source/rtl, release 1.1)
#   PERIODS  clk periods in ns (default "12.5 10")
# Settings from the environment: BUILD_DIR, SEEDS, TRIALS, WINDOW_NS, PLUSARGS.
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
rtl=${1:-build/pca-eco/source/rtl}
periods=${2:-"12.5 10"}
asked=${2:+yes}
build=${BUILD_DIR:-$root/build/ring-sync}
seeds=${SEEDS:-"1 2"}
trials=${TRIALS:-11000}
window=${WINDOW_NS:-2.5}
plusargs=${PLUSARGS:-}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# Known misses: digest of the three RTL files, clk period, release
# Release 1.1 lets a request that the ring side takes up to two ring edges after the fall of a
# 40 ns rst_n reach the sample side after it has armed again, so the write is executed and answered 0x01.
known_misses="7ba6055b94ab8b97b3e1cfdd748837ae8c046ecf32f39e46c729bb7691a90eb6 10 release 1.1"

# Make release 1.1's RTL when the default folder is missing
if [ -z "$1" ] && [ ! -d "$rtl" ]; then
  echo "making the patched RTL of release 1.1"
  make --no-print-directory eco-source
fi
for name in pca_clock_gate pca_reset_sync_async pca_ring_cdc; do
  if [ ! -f "$rtl/$name.sv" ]; then
    echo "FAIL: $rtl/$name.sv is missing"
    echo "RING SYNC UNIT FAIL"
    exit 1
  fi
done
digest=$(cat "$rtl/pca_clock_gate.sv" "$rtl/pca_reset_sync_async.sv" "$rtl/pca_ring_cdc.sv" | sha256sum | cut -d' ' -f1)

# Judge known misses only at the default settings, which are known to show them
defaults=yes
if [ -n "$SEEDS$TRIALS$WINDOW_NS$PLUSARGS" ]; then
  defaults=no
fi
echo "ring crossing from $rtl (digest $digest), seeds $seeds, $trials trials, window $window ns $plusargs"

# Build with the synchronizer model in place of the RTL's wrapper
echo "building the ring sync testbench in $build"
mkdir -p "$build"
RING_SYNC_RTL=$rtl verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-SPECIFYIGN \
  --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= --x-assign unique --x-initial unique \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" -f tests/unit/ring_sync/files.f \
  --top-module ring_sync_tb --Mdir "$build/obj" -o ring_sync_sim -j 4 > "$build/build.log" 2>&1 || {
  tail -20 "$build/build.log"
  echo "RING SYNC UNIT FAIL"
  exit 1
}

# Run every period and seed, four at a time
started=$(date +%s)
running=0
for period in $periods; do
  for seed in $seeds; do
    "$build/obj/ring_sync_sim" +seed=$seed +period_ns=$period +trials=$trials +sync_window_ns=$window $plusargs \
      +verilator+rand+reset+2 +verilator+seed+$seed > "$build/clk$period.$seed.log" 2>&1 &
    running=$((running + 1))
    if [ $running -ge 4 ]; then
      wait
      running=0
    fi
  done
done
wait
echo "ran in $(( $(date +%s) - started )) s"

# Judge each period
failed=0
missed=""
for period in $periods; do
  errors=0
  for seed in $seeds; do
    log="$build/clk$period.$seed.log"
    if grep -q "^RING SYNC PASS" "$log"; then
      echo "pass clk $period ns seed $seed"
    else
      errors=1
      echo "fail clk $period ns seed $seed: $(grep '^RING SYNC FAIL' "$log" || echo 'no result'), see $log"
      grep "^ERROR" "$log" | head -3
    fi
  done
  release=$(echo "$known_misses" | awk -v digest="$digest" -v period="$period" \
    '$1 == digest && $2 + 0 == period + 0 { $1 = ""; $2 = ""; sub(/^ +/, ""); print }')
  if [ "$defaults" = no ]; then
    release=""
  fi
  if [ $errors -eq 0 ] && [ -n "$release" ]; then
    echo "FAIL clk $period ns: the known miss of $release did not show"
    failed=1
  elif [ $errors -eq 0 ]; then
    echo "pass clk $period ns"
  elif [ -n "$release" ]; then
    echo "known miss: FAIL clk $period ns, a write answered 0x01 and executed (expected on $release)"
    missed="$missed $period"
  else
    echo "FAIL clk $period ns"
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "RING SYNC UNIT FAIL"
  exit 1
fi
if [ -n "$missed" ] && [ -n "$asked" ]; then
  echo "RING SYNC UNIT FAIL, known miss at clk$missed ns"
  exit 1
fi
if [ -n "$missed" ]; then
  echo "RING SYNC UNIT KNOWN MISS at clk$missed ns, every other period passes"
  exit 0
fi
echo "RING SYNC UNIT PASS"
