#!/usr/bin/env bash
# Scan shift simulation of the final netlist
set -uo pipefail

simulator=$1
netlist=$2
folder=$3
stitch_log=${4:-}
mkdir -p "$folder"
passed=0
failed=0

# Trace the chains in the netlist
echo "scan-sim: tracing the chains of $netlist"
if [ -n "$stitch_log" ]; then
    echo "scan-sim: comparing with the stitching log $stitch_log"
    python3 scripts/scan_chains.py "$netlist" "$folder/chains.args" --stitch-log "$stitch_log" > "$folder/chains.log" 2>&1
else
    echo "scan-sim: no stitching log, chain lengths from the netlist alone"
    python3 scripts/scan_chains.py "$netlist" "$folder/chains.args" > "$folder/chains.log" 2>&1
fi
status=$?
cat "$folder/chains.log"
if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
else
    failed=$((failed + 1))
fi
if [ ! -s "$folder/chains.args" ]; then
    echo "scan-sim: no chain lengths, see $folder/chains.log"
    echo "$passed passed, $((failed + 8)) failed"
    exit 1
fi

# Shift a pattern through every chain at 20 MHz
echo "scan-sim: shifting, log in $folder/shift.log"
$simulator --top scan_tb tests/scan/scan_tb.sv "$netlist" $(cat "$folder/chains.args") > "$folder/shift.log" 2>&1
status=$?
grep -E "^scan: |SCAN (PASS|FAIL)" "$folder/shift.log"
chains_ok=$(grep -c "^scan: chain [0-9]* ok" "$folder/shift.log")
passed=$((passed + chains_ok))
failed=$((failed + 8 - chains_ok))
if [ "$status" -ne 0 ] || ! grep -q "^SCAN PASS" "$folder/shift.log"; then
    if [ "$chains_ok" -eq 8 ]; then
        echo "scan-sim: the simulation ended with status $status and no SCAN PASS"
        failed=$((failed + 1))
    fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
