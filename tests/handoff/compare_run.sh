#!/usr/bin/env bash
# View comparison against faulty view tables
set -uo pipefail

work=$1
folder=$2
bound_ps=$3
mkdir -p "$folder"
failures=0

# Start from the tables of the slow and fast corners
for corner in ss_100C_1v60 ff_n40C_1v95; do
    for side in flat view; do
        if [ ! -f "$work/${side}_$corner.tsv" ]; then
            echo "view comparison test: FAIL no table $work/${side}_$corner.tsv"
            echo "0 passed, 3 failed"
            exit 1
        fi
    done
done

# Expect the written tables to pass
echo "view comparison test: comparing the written tables"
mkdir -p "$folder/good"
cp "$work"/flat_ss_100C_1v60.tsv "$work"/view_ss_100C_1v60.tsv "$work"/flat_ff_n40C_1v95.tsv "$work"/view_ff_n40C_1v95.tsv "$folder/good/"
if python3 scripts/handoff_compare.py "$folder/good" "$bound_ps" ss_100C_1v60 ff_n40C_1v95 > "$folder/good.log" 2>&1; then
    echo "view comparison test: ok   the written tables pass"
else
    echo "view comparison test: FAIL the written tables fail, see $folder/good.log"
    failures=$((failures + 1))
fi

# Give the fast corner the slow view, as a session with several corners would
echo "view comparison test: comparing the fast block with the slow view"
mkdir -p "$folder/slow_view"
cp "$work/flat_ff_n40C_1v95.tsv" "$folder/slow_view/"
cp "$work/view_ss_100C_1v60.tsv" "$folder/slow_view/view_ff_n40C_1v95.tsv"
python3 scripts/handoff_compare.py "$folder/slow_view" "$bound_ps" ff_n40C_1v95 > "$folder/slow_view.log" 2>&1
if [ $? -ne 0 ] && grep -q "views differ by" "$folder/slow_view.log"; then
    echo "view comparison test: ok   the slow view at the fast corner fails"
else
    echo "view comparison test: FAIL the slow view at the fast corner was not refused, see $folder/slow_view.log"
    failures=$((failures + 1))
fi

# Leave one timed port out of the view
echo "view comparison test: comparing a view without the arcs of m_axis_tvalid"
mkdir -p "$folder/missing"
cp "$work/flat_ss_100C_1v60.tsv" "$folder/missing/"
awk -F'\t' 'BEGIN { OFS = "\t" } $2 == "m_axis_tvalid" { $5 = ""; $6 = "" } { print }' "$work/view_ss_100C_1v60.tsv" \
    > "$folder/missing/view_ss_100C_1v60.tsv"
python3 scripts/handoff_compare.py "$folder/missing" "$bound_ps" ss_100C_1v60 > "$folder/missing.log" 2>&1
if [ $? -ne 0 ] && grep -q "m_axis_tvalid .*timed in only one" "$folder/missing.log"; then
    echo "view comparison test: ok   the view without a port's arcs fails"
else
    echo "view comparison test: FAIL the view without a port's arcs was not refused, see $folder/missing.log"
    failures=$((failures + 1))
fi

echo "$(( 3 - failures )) passed, $failures failed"
[ "$failures" -eq 0 ]
