#!/bin/sh
# Run every unit bench
#
# Usage: run_all.sh [WORK [ACC_COUNTS [RTL]]]
#   RTL  folder of the RTL under test (default rtl, release 1.0, with release 1.1 for ring_sync)

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
work=${1:-$repo/build/unit}
acc_counts=${2:-"8 16"}
if [ -n "$3" ]; then
  RTL_DIR=$(cd "$3" && pwd)
  export RTL_DIR
fi

mkdir -p "$work"
failed=""
passed=0
began=$(date +%s)
echo "run_all.sh: RTL from ${RTL_DIR:-$repo/rtl}"

# Run one bench into its own log and folder, and note a miss
bench() {
  name=$1
  shift
  started=$(date +%s)
  echo "run_all.sh: $name"
  if "$@" > "$work/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "run_all.sh: $name passed in $(( $(date +%s) - started )) s"
  else
    failed="$failed $name"
    tail -15 "$work/$name.log"
    echo "run_all.sh: $name FAILED in $(( $(date +%s) - started )) s, see $work/$name.log"
  fi
}

bench back env WORK="$work/back" sh "$here/back/run.sh"
bench freq_fit env WORK="$work/freq_fit" sh "$here/freq_fit/run.sh"
bench front env WORK="$work/front" sh "$here/front/run.sh"; grep -h "known miss" "$work/front.log"
bench ring env BUILD_DIR="$work/ring" sh "$here/ring/run.sh"
bench ring_sync env BUILD_DIR="$work/ring_sync" sh "$here/ring_sync/run.sh" ${RTL_DIR:+"$RTL_DIR"}; grep -h "^known miss" "$work/ring_sync.log"
for acc_count in $acc_counts; do
  bench "window_acc$acc_count" env WORK="$work/window/acc$acc_count" sh "$here/window/run.sh" "$acc_count"
done
bench window_result env WORK="$work/window_result" sh "$here/window_result/run.sh"

echo "run_all.sh: $passed passed, $(echo $failed | wc -w) failed, $(( $(date +%s) - began )) s"
if [ -n "$failed" ]; then
  echo "run_all.sh: FAIL:$failed"
  exit 1
fi
echo "run_all.sh: PASS"
