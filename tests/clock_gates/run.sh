#!/usr/bin/env bash
# Gate split check on a good and a bad database
set -uo pipefail

layout=$1
placed=$2
work=$3
mkdir -p "$work"
passed=0
failed=0

# Derive the settings and split the gates of the placed design
kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib
echo "clock gates test: deriving the settings"
python3 scripts/clock_budget.py --slow "$kit/sky130_fd_sc_hd__ss_100C_1v60.lib" --typical "$kit/sky130_fd_sc_hd__tt_025C_1v80.lib" \
    --rc "$FLOW_HOME/platforms/sky130hd/setRC.tcl" --tcl "$work/clock_budget.tcl" > "$work/budget.log" 2>&1 \
    || { cat "$work/budget.log"; echo "clock gates test: FAIL the settings could not be derived"; exit 1; }
echo "clock gates test: splitting the gates of $placed"
span=$(sed -n 's/^export CLOCK_CLUSTER_SPAN *= *//p' v31/flow/config.mk)
env DATABASE="$placed" SETTINGS="$work/clock_budget.tcl" OUTPUT="$work/split.odb" CLOCK_CLUSTER_SPAN="$span" \
    $layout tests/clock_gates/split.tcl \
    > "$work/split.log" 2>&1 || { tail -20 "$work/split.log"; echo "clock gates test: FAIL the split did not run"; exit 1; }
grep "^clock gates: cluster" "$work/split.log"

# Check the split copies
if env DATABASE="$work/split.odb" $layout v31/flow/clock_gate_check.tcl > "$work/good.log" 2>&1; then
    echo "clock gates test: split design passes: $(grep '^clock gate check' "$work/good.log")"
    passed=$((passed + 1))
else
    tail -5 "$work/good.log"
    echo "clock gates test: FAIL the split design fails the check"
    failed=$((failed + 1))
fi

# Check a copy whose test input is tied low
env DATABASE="$work/split.odb" OUTPUT="$work/tied.odb" $layout tests/clock_gates/tie_low.tcl > "$work/tie.log" 2>&1 \
    || { tail -5 "$work/tie.log"; echo "clock gates test: FAIL the bad copy could not be made"; exit 1; }
if env DATABASE="$work/tied.odb" $layout v31/flow/clock_gate_check.tcl > "$work/bad.log" 2>&1; then
    echo "clock gates test: FAIL a copy with its test input tied low passes the check"
    failed=$((failed + 1))
elif grep -q "SCE comes from test_tie_low_net" "$work/bad.log"; then
    echo "clock gates test: tied-low copy fails as expected: $(grep 'FAIL.*SCE' "$work/bad.log" | head -1)"
    passed=$((passed + 1))
else
    tail -5 "$work/bad.log"
    echo "clock gates test: FAIL the tied-low copy failed for another reason"
    failed=$((failed + 1))
fi
rm -f "$work/split.odb" "$work/tied.odb"

echo "clock gates test: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
