#!/usr/bin/env bash
# Bank row query against databases without a row
set -uo pipefail

layout=$1
database=$2
folder=$3
mkdir -p "$folder"
failures=0

# Query the layout
echo "bank rows test: querying $database"
env DATABASE="$database" $layout scripts/bank_rows.tcl > "$folder/good.log" 2>&1
status=$?
found=$(sed -n 's/^bank rows: //p' "$folder/good.log")

# Look up the known rows by the die
# The strip of releases 1.0 to 2.1 holds its reference banks in one north row, and the compact outline
# of releases 3.0 and 3.1 has a north and a south row.
die=$(sed -n 's/^SRAM rows: die \([0-9.]* x [0-9.]*\) um.*/\1/p' "$folder/good.log")
case "$die" in
    "4255.46 x 1215.84") expected="north:745.28:" ;;
    "2827.62 x 1414.4") expected="north:943.84: south::470.94" ;;
    *) expected="" ;;
esac

# Expect the known rows
if [ -z "$expected" ]; then
    echo "bank rows test: FAIL no known rows for a die of '$die', see $folder/good.log"
    failures=$((failures + 1))
elif [ "$status" -eq 0 ] && [ "$found" = "$expected" ]; then
    echo "bank rows test: ok   the die of $die um gives $found"
else
    echo "bank rows test: FAIL the die of $die um gives '$found' with status $status, expected $expected, see $folder/good.log"
    failures=$((failures + 1))
fi

# Expect each database without a row to fail
for fault in removed column; do
    case "$fault" in
        removed) copy="the copy with the SRAMs removed"; message="holds no SRAM" ;;
        column) copy="the copy with the SRAMs stacked in one column"; message="form no row" ;;
    esac
    echo "bank rows test: writing $copy"
    if ! env DATABASE="$database" FAULT=$fault BROKEN_DATABASE="$folder/$fault.odb" \
            $layout tests/bank_rows/break_database.tcl > "$folder/break_$fault.log" 2>&1; then
        echo "bank rows test: FAIL could not write $copy, see $folder/break_$fault.log"
        failures=$((failures + 1))
        continue
    fi
    env DATABASE="$folder/$fault.odb" $layout scripts/bank_rows.tcl > "$folder/$fault.log" 2>&1
    status=$?
    if [ "$status" -ne 0 ] && grep -q "^SRAM rows: FAIL .*$message" "$folder/$fault.log"; then
        echo "bank rows test: ok   $copy fails: $(grep '^SRAM rows: FAIL' "$folder/$fault.log")"
    else
        echo "bank rows test: FAIL $copy was not refused, see $folder/$fault.log"
        failures=$((failures + 1))
    fi
    rm -f "$folder/$fault.odb"
done

echo "$(( 3 - failures )) passed, $failures failed"
[ "$failures" -eq 0 ]
