#!/usr/bin/env bash
# Clock-tree report against clock trees with faults
set -uo pipefail

layout=$1
database=$2
taps=$3
folder=$4
mkdir -p "$folder"
passed=0
failures=0

# Run the report on a database into the folder
report() {
    local name=$1
    local input=$2
    env DATABASE="$input" REPORT="$folder/$name.tsv" CLOCK_TAPS="$taps" $layout scripts/clock_tree.tcl > "$folder/$name.log" 2>&1
}

# Record one case's outcome
verdict() {
    if [ "$1" = ok ]; then
        echo "clock tree test: ok   $2"
        passed=$((passed + 1))
    else
        echo "clock tree test: FAIL $2"
        failures=$((failures + 1))
    fi
}

# Expect the database to be measured
echo "clock tree test: measuring $database"
if report good "$database" && [ "$(grep -c '^clock tree: target clk' "$folder/good.log")" -eq 2 ]; then
    verdict ok "the database is measured against both targets"
else
    verdict fail "the database is not measured, see $folder/good.log"
fi

# Choose the faults
# A trunk's faults are a tap cut from its loads and a tap removed, and every tree's fault is its
# clock ports cut from their loads, which leaves no sink to report.
faults=(clock_ports)
if [ -n "$taps" ]; then
    faults=(tap_loads tap_cell clock_ports)
fi
declare -A expected=(
    [tap_loads]="clock tree: FAIL clk trunk taps without sinks: clk_trunk_tap_1"
    [tap_cell]="clock tree: FAIL clk has $((${taps:-1} - 1)) trunk taps, expected $taps"
    [clock_ports]="clock tree: FAIL no clock pin with a clock and an arrival"
)

# Expect each fault to fail the report with its own line
for fault in "${faults[@]}"; do
    echo "clock tree test: making a database with fault $fault"
    if ! env DATABASE="$database" BROKEN_DATABASE="$folder/$fault.odb" FAULT="$fault" $layout tests/clock_tree/break_tree.tcl \
        > "$folder/$fault.break.log" 2>&1; then
        verdict fail "could not write the database with fault $fault, see $folder/$fault.break.log"
        continue
    fi
    report "$fault" "$folder/$fault.odb"
    status=$?
    if [ "$status" -eq 1 ] && grep -qF "${expected[$fault]}" "$folder/$fault.log" && [ ! -e "$folder/$fault.tsv" ]; then
        verdict ok "fault $fault fails the report: $(grep '^clock tree: FAIL' "$folder/$fault.log")"
    else
        verdict fail "fault $fault was not refused (exit $status), see $folder/$fault.log"
    fi
    rm -f "$folder/$fault.odb"
done

echo "$passed passed, $failures failed"
[ "$failures" -eq 0 ]
