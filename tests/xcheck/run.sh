#!/usr/bin/env bash
# Four-state reset check against a flop without its reset
set -uo pipefail

simulator=$1
netlist=$2
folder=$3
flop='u_ring_node.out_state[0]$_DFFE_PP0P_'
mkdir -p "$folder"
failures=0

# Expect ring_out_valid known in the final netlist
echo "xcheck test: checking the final netlist"
scripts/xcheck.sh "$simulator" "$netlist" "$folder/good" > "$folder/good.log" 2>&1
if grep -q "^xcheck: ring_out_valid ok" "$folder/good.log"; then
    echo "xcheck test: ok   ring_out_valid is known in the final netlist"
else
    echo "xcheck test: FAIL ring_out_valid is not known in the final netlist, see $folder/good.log"
    failures=$((failures + 1))
fi

# Take the reset off the ring node's output state
python3 tests/xcheck/drop_reset.py "$netlist" "$folder/broken.v" "$flop" \
    || { echo "xcheck test: FAIL could not remove the reset"; echo "1 passed, 2 failed"; exit 1; }

# Expect the check to fail on ring_out_valid
scripts/xcheck.sh "$simulator" "$folder/broken.v" "$folder/broken" > "$folder/broken.log" 2>&1
status=$?
if [ "$status" -ne 0 ] && grep -q "^xcheck: ring_out_valid FAIL" "$folder/broken.log"; then
    echo "xcheck test: ok   the flop without reset makes ring_out_valid unknown and the check fails"
else
    echo "xcheck test: FAIL the flop without reset was not found, see $folder/broken.log"
    failures=$((failures + 1))
fi

echo "$(( 2 - failures )) passed, $failures failed"
[ "$failures" -eq 0 ]
