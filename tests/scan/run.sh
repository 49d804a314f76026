#!/usr/bin/env bash
# Scan shift simulation against a broken chain
set -uo pipefail

simulator=$1
netlist=$2
folder=$3
stitch_log=${4:-}
mkdir -p "$folder"
failures=0

# Expect the final netlist to pass
echo "scan-sim test: shifting the final netlist"
if scripts/scan_sim.sh "$simulator" "$netlist" "$folder/good" "$stitch_log" > "$folder/good.log" 2>&1; then
    echo "scan-sim test: ok   the final netlist passes"
else
    echo "scan-sim test: FAIL the final netlist fails, see $folder/good.log"
    failures=$((failures + 1))
fi

# Break chain 3 in a copy
python3 tests/scan/break_chain.py "$netlist" "$folder/broken.v" 3 \
    || { echo "scan-sim test: FAIL could not break the chain"; echo "1 passed, 2 failed"; exit 1; }

# Expect the broken chain to fail, and only that one
scripts/scan_sim.sh "$simulator" "$folder/broken.v" "$folder/broken" "$stitch_log" > "$folder/broken.log" 2>&1
status=$?
if [ "$status" -ne 0 ] && grep -q "^scan: chain 3 FAIL" "$folder/broken.log" \
        && [ "$(grep -c '^scan: chain [0-9]* ok' "$folder/broken.log")" -eq 7 ]; then
    echo "scan-sim test: ok   the broken chain 3 fails, the other seven pass"
else
    echo "scan-sim test: FAIL the broken chain was not refused, see $folder/broken.log"
    failures=$((failures + 1))
fi

# Expect a flop off the chains to fail unless it is a spare with every input tied
for kind in tied clocked; do
    python3 tests/scan/add_flop.py "$netlist" "$folder/$kind.v" "$kind" \
        || { echo "scan-sim test: FAIL could not add the $kind flop"; failures=$((failures + 1)); continue; }
    python3 scripts/scan_chains.py "$folder/$kind.v" "$folder/$kind.args" > "$folder/$kind.log" 2>&1
    status=$?
    if [ "$kind" = tied ] && [ "$status" -eq 0 ] && grep -q "spare flops with tied inputs" "$folder/$kind.log"; then
        echo "scan-sim test: ok   a spare flop with every input tied is set aside"
    elif [ "$kind" = clocked ] && [ "$status" -ne 0 ] && grep -q "scan flops are on no chain, first test_spare_flop" "$folder/$kind.log"; then
        echo "scan-sim test: ok   a flop off the chains on a running clock fails"
    else
        echo "scan-sim test: FAIL the $kind flop off the chains was judged wrongly, see $folder/$kind.log"
        failures=$((failures + 1))
    fi
done

echo "$(( 4 - failures )) passed, $failures failed"
[ "$failures" -eq 0 ]
