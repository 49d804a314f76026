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

# Choose two faults by the outline's rules
# The strip gets a turned bank and a pin on the wrong edge, and the compact outline a turned statistics
# bank and two east pins out of order.
rules=$(sed -n 's/^export FLOORPLAN_RULES *= *\([a-z]*\).*/\1/p' "${FLOW_DIR:-flow}/config.mk")
if [ "$rules" = compact ]; then
    faults="a turned statistics bank and two east pins swapped"
    break_script=tests/floorplan_check/break_compact.tcl
    expected=("u_stats.u_sram_phase.u_macro is MX, expected R0" "statistics bank phase pin din0[0] is on the north side"
        "east pins out of release 2.1's order")
else
    faults="a turned bank and a pin on the wrong edge"
    break_script=tests/floorplan_check/break_floorplan.tcl
    expected=("is R0, expected MX" "pin m_axis_tdata[0] on the west side")
fi

# Break the floorplan
echo "floorplan check test: making a floorplan with $faults"
env DATABASE="$database" BROKEN_DATABASE="$folder/broken.odb" $layout "$break_script" \
    > "$folder/break.log" 2>&1 || { echo "floorplan check test: FAIL could not write the faulty floorplan"; exit 1; }

# Expect the check to find both faults
scripts/check_floorplan.sh "$layout" "$folder/broken.odb" "$synth_report" > "$folder/broken.log" 2>&1
status=$?
found=0
for message in "${expected[@]}"; do
    grep -qF "$message" "$folder/broken.log" && found=$((found + 1))
done
if [ "$status" -ne 0 ] && [ "$found" -eq "${#expected[@]}" ]; then
    echo "floorplan check test: ok   the faulty floorplan fails on both faults"
else
    echo "floorplan check test: FAIL the faulty floorplan was not refused, see $folder/broken.log"
    failures=$((failures + 1))
fi

echo "$(( 2 - failures )) passed, $failures failed"
[ "$failures" -eq 0 ]
