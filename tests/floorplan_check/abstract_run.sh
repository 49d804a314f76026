#!/usr/bin/env bash
# Floorplan check of the abstract against an abstract with faults
set -uo pipefail

layout=$1
database=$2
folder=$3
mkdir -p "$folder/work"
failures=0

# Write the abstract of the layout
echo "abstract check test: writing the abstract of $database"
if ! env HANDOFF="$folder" HANDOFF_STEP=abstract DATABASE="$database" $layout flow/handoff.tcl > "$folder/abstract.log" 2>&1 \
        || ! python3 scripts/handoff_abstract.py "$folder/work/pca_raw.lef" "$folder/pca.lef" >> "$folder/abstract.log" 2>&1; then
    echo "abstract check test: FAIL could not write the abstract, see $folder/abstract.log"
    echo "0 passed, 2 failed"
    exit 1
fi

# Expect the abstract to pass
echo "abstract check test: checking the abstract"
if scripts/check_floorplan.sh --lef "$layout" "$database" "$folder/pca.lef" > "$folder/good.log" 2>&1; then
    echo "abstract check test: ok   the abstract passes"
else
    echo "abstract check test: FAIL the abstract fails, see $folder/good.log"
    failures=$((failures + 1))
fi

# Move a pin, put the clock on met4 and open met3
echo "abstract check test: making an abstract with a pin on the wrong edge, the clock on met4 and met3 open"
python3 tests/floorplan_check/break_abstract.py "$folder/pca.lef" "$folder/broken.lef" > "$folder/break.log" 2>&1 \
    || { echo "abstract check test: FAIL could not write the faulty abstract, see $folder/break.log"; exit 1; }

# Expect the check to find all three faults
scripts/check_floorplan.sh --lef "$layout" "$database" "$folder/broken.lef" > "$folder/broken.log" 2>&1
status=$?
if [ "$status" -ne 0 ] && grep -q "pin m_axis_tdata\[0\] on the west side" "$folder/broken.log" \
        && grep -q "pin clk on met4" "$folder/broken.log" && grep -q "abstract leaves met3 open" "$folder/broken.log"; then
    echo "abstract check test: ok   the faulty abstract fails on all three faults"
else
    echo "abstract check test: FAIL the faulty abstract was not refused, see $folder/broken.log"
    failures=$((failures + 1))
fi

echo "$(( 2 - failures )) passed, $failures failed"
[ "$failures" -eq 0 ]
