#!/usr/bin/env bash
# Latency record of the final netlist against wrong expected figures
set -uo pipefail

simulator=$1
netlist=$2
folder=$3
mkdir -p "$folder"
failures=0

# Expect the frozen figures to pass
echo "latency-netlist test: measuring with the frozen figures"
if tests/latency/netlist_run.sh "$simulator" "$netlist" "$folder/frozen" > "$folder/frozen.log" 2>&1; then
    echo "latency-netlist test: ok   4 and 16 clocks pass"
else
    echo "latency-netlist test: FAIL the frozen figures fail, see $folder/frozen.log"
    failures=$((failures + 1))
fi

# Expect one clock more on each path to fail
tests/latency/netlist_run.sh "$simulator" "$netlist" "$folder/wrong" +read_expected=5 +fit_expected=17 \
    > "$folder/wrong.log" 2>&1
status=$?
if [ "$status" -ne 0 ] && [ "$(grep -c '| FAIL$' "$folder/wrong.log")" -eq 3 ]; then
    echo "latency-netlist test: ok   5 and 17 clocks fail on all three rows"
else
    echo "latency-netlist test: FAIL wrong figures were not refused, see $folder/wrong.log"
    failures=$((failures + 1))
fi

echo "$(( 2 - failures )) passed, $failures failed"
[ "$failures" -eq 0 ]
