#!/usr/bin/env bash
# Latency record of the final netlist
set -uo pipefail

simulator=$1
netlist=$2
folder=$3
shift 3
mkdir -p "$folder"

# Find the registers' flops in the netlist
echo "latency-netlist: finding the probed flops in $netlist"
if ! python3 tests/latency/netlist_probes.py "$netlist" "$folder/latency_probes.svh"; then
    echo "0 passed, 1 failed"
    exit 1
fi

# Measure both paths from the flops' outputs
echo "latency-netlist: simulating, log in $folder/latency.log"
$simulator --top latency_netlist_tb -I"$folder" tests/latency/latency_netlist_tb.sv "$netlist" "$@" \
    > "$folder/latency.log" 2>&1
status=$?
grep -E "^latency: |^ERROR|LATENCY (PASS|FAIL)" "$folder/latency.log"

passed=$(grep -c "^latency: .* | ok$" "$folder/latency.log")
failed=$(grep -c "^latency: .* | FAIL$" "$folder/latency.log")
if [ "$status" -ne 0 ] || ! grep -q "^LATENCY PASS" "$folder/latency.log" || [ $((passed + failed)) -ne 3 ]; then
    [ "$failed" -gt 0 ] || failed=1
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
