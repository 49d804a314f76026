#!/usr/bin/env bash
# Floorplan check against a floorplan with faults
set -uo pipefail

layout=$1
database=$2
synth_report=$3
folder=$4
mkdir -p "$folder"
failures=0

# Expect the placed design to pass
echo "floorplan check test: checking the placed design"
if scripts/check_floorplan.sh "$layout" "$database" "$synth_report" > "$folder/good.log" 2>&1; then
    echo "floorplan check test: ok   the placed design passes"
else
    echo "floorplan check test: FAIL the placed design fails, see $folder/good.log"
    failures=$((failures + 1))
fi

# Break the orientation of one bank and the side of one pin
echo "floorplan check test: making a floorplan with a turned bank and a pin on the wrong edge"
env DATABASE="$database" BROKEN_DATABASE="$folder/broken.odb" $layout tests/floorplan_check/break_floorplan.tcl \
    > "$folder/break.log" 2>&1 || { echo "floorplan check test: FAIL could not write the faulty floorplan"; exit 1; }

# Expect the check to find both faults
scripts/check_floorplan.sh "$layout" "$folder/broken.odb" "$synth_report" > "$folder/broken.log" 2>&1
status=$?
if [ "$status" -ne 0 ] && grep -q "is R0, expected MX" "$folder/broken.log" \
        && grep -q "pin m_axis_tdata\[0\] on the west side" "$folder/broken.log"; then
    echo "floorplan check test: ok   the faulty floorplan fails on both faults"
else
    echo "floorplan check test: FAIL the faulty floorplan was not refused, see $folder/broken.log"
    failures=$((failures + 1))
fi

echo "$(( 2 - failures )) passed, $failures failed"
[ "$failures" -eq 0 ]
