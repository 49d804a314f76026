#!/usr/bin/env bash
# Four-state reset check of the final netlist
set -uo pipefail

simulator=$1
netlist=$2
folder=$3
mkdir -p "$folder"

# Simulate from X through both resets, idle time and a burst
echo "xcheck: simulating $netlist from X, log in $folder/xcheck.log"
$simulator --top xcheck_tb tests/xcheck/xcheck_tb.sv "$netlist" > "$folder/xcheck.log" 2>&1
status=$?
grep -E "^xcheck: |XCHECK (PASS|FAIL)" "$folder/xcheck.log"

# Count the outputs found known and unknown
passed=$(grep -c "^xcheck: .* ok" "$folder/xcheck.log")
failed=$(grep -c "^xcheck: .* FAIL" "$folder/xcheck.log")
if [ "$status" -ne 0 ] || ! grep -qE "^XCHECK (PASS|FAIL)$" "$folder/xcheck.log" || [ $((passed + failed)) -lt 7 ]; then
    echo "xcheck: the simulation ended with status $status before its report"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
