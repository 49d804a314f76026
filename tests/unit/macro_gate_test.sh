#!/bin/sh
# Macro clock check against cut gate enables
#
# Usage: macro_gate_test.sh [WORK [RTL]]
#   RTL  folder of the gated RTL (default v2/rtl)

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
work=${1:-$repo/build/macro_gate_test}
rtl=$(cd "${2:-$repo/v2/rtl}" && pwd)
failed=0

# Copy the RTL with each macro gate's enable cut down
copy() {
  label=$1
  enable=$2
  rm -rf "$work/$label"
  cp -r "$rtl" "$work/$label"
  sed -i -E "s/\.enable( +)\((p[01])_select \| p[01]_closing \| clk_rst\)/.enable\1($enable)/" "$work/$label/pca_sram_bank.sv"
  edits=$(diff "$rtl/pca_sram_bank.sv" "$work/$label/pca_sram_bank.sv" | grep -c '^>')
  echo "macro_gate_test.sh: $edits gate enables changed in $work/$label"
  if [ "$edits" -ne 2 ]; then
    echo "macro_gate_test.sh: FAIL, expected 2 enables of the form select | closing | clk_rst"
    exit 1
  fi
}

# Run one bench on one RTL folder into its own log
bench() {
  name=$1
  label=$2
  log="$work/$name-$label.log"
  echo "macro_gate_test.sh: $name bench on $label"
  RTL_DIR="$3" WORK="$work/$name-$label" sh "$here/$name/run.sh" > "$log" 2>&1
}

# Expect one bench to fail on a copy with the check's message
expect_fail() {
  name=$1
  label=$2
  message=$3
  if bench "$name" "$label" "$work/$label"; then
    echo "macro_gate_test.sh: $name passed on $label, expected to fail"
    failed=1
  elif grep -q "macro clock check: .*$message" "$work/$name-$label.log"; then
    echo "macro_gate_test.sh: $name failed on $label, as expected:"
    grep -m 1 "macro clock check: .*$message" "$work/$name-$label.log"
  else
    echo "macro_gate_test.sh: $name failed on $label without the message '$message', see $work/$name-$label.log"
    failed=1
  fi
}

mkdir -p "$work"
copy select_only '\2_select'
copy no_closing '\2_select | clk_rst'
copy no_reset '\2_select | \2_closing'

for name in front back; do
  if bench "$name" gated "$rtl"; then
    echo "macro_gate_test.sh: $name passed on the gated RTL, as expected"
  else
    echo "macro_gate_test.sh: $name FAILED on the gated RTL, see $work/$name-gated.log"
    failed=1
  fi
  expect_fail "$name" select_only ""
  expect_fail "$name" no_closing "access not closed"
  expect_fail "$name" no_reset "in a clock in reset"
done

if [ "$failed" -ne 0 ]; then
  echo "macro_gate_test.sh: FAIL"
  exit 1
fi
echo "macro_gate_test.sh: PASS"
