#!/usr/bin/env bash
# Split gate check and scan flush of a final layout with a tied-low copy
set -uo pipefail

layout=$1
simulator=$2
database=$3
netlist=$4
work=$5
stitch_log=${6:-}
mkdir -p "$work"
passed=0
failed=0

# Expect the gate check to refuse a copy whose test input is tied low
env DATABASE="$database" OUTPUT="$work/tied.odb" $layout tests/clock_gates/tie_low.tcl > "$work/tie.log" 2>&1 \
    || { tail -5 "$work/tie.log"; echo "gate copies test: FAIL the bad copy could not be made"; exit 1; }
if env DATABASE="$work/tied.odb" $layout v31/flow/clock_gate_check.tcl > "$work/check.log" 2>&1; then
    echo "gate copies test: FAIL the gate check passes a copy with its test input tied low"
    failed=$((failed + 1))
elif grep -q "SCE comes from test_tie_low_net" "$work/check.log"; then
    echo "gate copies test: ok   the gate check refuses the tied-low copy"
    passed=$((passed + 1))
else
    tail -5 "$work/check.log"
    echo "gate copies test: FAIL the gate check failed for another reason"
    failed=$((failed + 1))
fi
rm -f "$work/tied.odb"

# Expect the scan flush to fail with the same fault in the netlist
python3 tests/clock_gates/tie_netlist.py "$netlist" "$work/tied.v" || { echo "gate copies test: FAIL no tied netlist"; exit 1; }
if scripts/scan_sim.sh "$simulator" "$work/tied.v" "$work/scan" "$stitch_log" > "$work/scan.log" 2>&1; then
    echo "gate copies test: FAIL the scan flush passes a copy with its test input tied low"
    failed=$((failed + 1))
else
    echo "gate copies test: ok   the scan flush fails: $(grep -c '^scan: chain [0-9]* FAIL' "$work/scan.log") chains fail"
    passed=$((passed + 1))
fi

echo "gate copies test: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
