#!/usr/bin/env bash
# Abstract comparison against faulty copies of an abstract
# Usage: run.sh ABSTRACT.lef FOLDER
# The copy itself and a copy with other antenna values must pass; a copy with another outline, a pin
# moved, a pin left out or a pin's direction changed must fail.
set -uo pipefail

abstract=$1
folder=$2
compare="python3 $(dirname "$0")/../../scripts/abstract_compare.py"
mkdir -p "$folder"
passed=0
failed=0

if [ ! -f "$abstract" ]; then
    echo "abstract comparison test: FAIL no abstract $abstract"
    echo "0 passed, 1 failed"
    exit 1
fi

# Expect a verdict of the comparison on a copy
expect() {
    local want=$1 case=$2
    if $compare "$abstract" "$folder/$case.lef" > "$folder/$case.log" 2>&1; then got=pass; else got=fail; fi
    if [ "$got" = "$want" ]; then
        echo "abstract comparison test: ok   $case ($got)"
        passed=$((passed + 1))
    else
        echo "abstract comparison test: FAIL $case gave $got, expected $want"
        failed=$((failed + 1))
    fi
}

cp "$abstract" "$folder/same.lef"
expect pass same

sed 's/ANTENNAGATEAREA [0-9.]*/ANTENNAGATEAREA 9.990000/' "$abstract" > "$folder/antenna.lef"
expect pass antenna

sed 's/^\(\s*SIZE\s\+\)\([0-9.]*\)/\1 1.0/' "$abstract" > "$folder/outline.lef"
expect fail outline

# Move the first pin's first shape by 0.46 um along x
awk 'moved == 0 && $1 == "RECT" { $2 = $2 + 0.46; $4 = $4 + 0.46; moved = 1 } { print }' "$abstract" > "$folder/moved.lef"
expect fail moved

# Leave out the first output pin
last=$(awk '$1 == "PIN" { pin = $2 } $1 == "DIRECTION" && $2 == "OUTPUT" { print pin; exit }' "$abstract")
awk -v pin="$last" '$1 == "PIN" && $2 == pin { skip = 1 } skip == 0 { print } skip == 1 && $1 == "END" && $2 == pin { skip = 0 }' \
    "$abstract" > "$folder/missing.lef"
expect fail missing

# Turn the first output into an input
awk 'done == 0 && $1 == "DIRECTION" && $2 == "OUTPUT" { sub(/OUTPUT/, "INPUT"); done = 1 } { print }' "$abstract" > "$folder/direction.lef"
expect fail direction

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 6 ]
