#!/usr/bin/env bash
# Power breakdown on good and broken runs
set -uo pipefail

run=${1:?usage: run.sh SIGNOFF_RUN WORK_FOLDER}
work=${2:?usage: run.sh SIGNOFF_RUN WORK_FOLDER}
script=$(dirname "$0")/../../scripts/power_breakdown.py
files="report.json power/power.tcl power/power.log power/instances.tsv power/clocks.log activity/activity.tcl layout/final.v"
files="$files $(cd "$run" 2>/dev/null && ls power/*.lib 2>/dev/null | tr '\n' ' ')"
passed=0
failed=0

# Copy what the script reads, linked, so that a case replaces a file and never edits it
copy() {
    rm -rf "$work/$1"
    for file in $files; do
        mkdir -p "$work/$1/$(dirname "$file")"
        cp -l "$run/$file" "$work/$1/$file" 2>/dev/null || cp "$run/$file" "$work/$1/$file" || return 1
    done
}

# Run one case and hold its exit code and message to the expected ones
expect() {
    local name=$1 status=$2 message=$3
    python3 "$script" "$work/$name" > "$work/$name.log" 2>&1
    local actual=$?
    if [ "$actual" -eq "$status" ] && grep -q -- "$message" "$work/$name.log"; then
        echo "power breakdown test: ok   $name (exit $actual)"
        passed=$((passed + 1))
    else
        echo "power breakdown test: FAIL $name (exit $actual, expected $status with '$message'), see $work/$name.log"
        failed=$((failed + 1))
    fi
}

mkdir -p "$work"
for file in $files; do
    [ -f "$run/$file" ] || { echo "power breakdown test: FAIL no $run/$file"; echo "0 passed, 1 failed"; exit 1; }
done
expected=$(python3 -c 'import json, sys; print("%.2f" % json.load(open(sys.argv[1]))["figures"]["power_mw"])' "$run/report.json")

# Expect the copied run to pass with the sign-off's total
echo "power breakdown test: good copy of $run, sign-off total $expected mW"
copy good
expect good 0 "sign-off $expected mW, within 1%"

# Expect a table cut to its first half to miss the total
copy half
lines=$(wc -l < "$run/power/instances.tsv")
head -n $((lines / 2)) "$run/power/instances.tsv" > "$work/half/power/instances.tsv.new"
mv "$work/half/power/instances.tsv.new" "$work/half/power/instances.tsv"
expect half 1 "FAIL"

# Expect a table cut inside a line to fail on that line
copy cut
head -c $(( $(stat -c %s "$run/power/instances.tsv") - 20 )) "$run/power/instances.tsv" > "$work/cut/power/instances.tsv.new"
mv "$work/cut/power/instances.tsv.new" "$work/cut/power/instances.tsv"
expect cut 1 "unparsed line"

# Expect a missing group list to fail
copy missing
rm "$work/missing/power/clocks.log"
expect missing 1 "missing file"

# Expect a garbled line in the group list to fail
copy garbled
sed '100s/^GROUP sequential /GROUP seq /' "$run/power/clocks.log" > "$work/garbled/power/clocks.log.new"
mv "$work/garbled/power/clocks.log.new" "$work/garbled/power/clocks.log"
expect garbled 1 "clocks.log:100: unparsed line"

# Expect a sign-off total 5% higher than the instances' to fail
copy total
python3 -c 'import json, sys
report = json.load(open(sys.argv[1]))
report["figures"]["power_mw"] *= 1.05
json.dump(report, open(sys.argv[2], "w"))' "$run/report.json" "$work/total/report.json.new"
mv "$work/total/report.json.new" "$work/total/report.json"
expect total 1 "against the report's"

# Expect an activity file without the macro pins to fail
copy activity
grep -v "u_macro\." "$run/activity/activity.tcl" > "$work/activity/activity/activity.tcl.new"
mv "$work/activity/activity/activity.tcl.new" "$work/activity/activity/activity.tcl"
expect activity 1 "no activity for"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
