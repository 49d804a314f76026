#!/usr/bin/env bash
# View comparison against faulty view tables
set -uo pipefail

work=$1
folder=$2
bound_ps=$3
mkdir -p "$folder"
passed=0
failures=0

# Start from the tables of the slow and fast corners
for corner in ss_100C_1v60 ff_n40C_1v95; do
    for side in flat view flat_shift; do
        if [ ! -f "$work/${side}_$corner.tsv" ]; then
            echo "view comparison test: FAIL no table $work/${side}_$corner.tsv"
            echo "0 passed, 1 failed"
            exit 1
        fi
    done
done

# Copy the slow corner's tables into a case folder
make_case() {
    mkdir -p "$folder/$1"
    cp "$work/flat_ss_100C_1v60.tsv" "$work/view_ss_100C_1v60.tsv" "$work/flat_shift_ss_100C_1v60.tsv" "$folder/$1/"
}

# Change one field of the rows of a port in a table
# The columns are group, port, direction, clock, kind, late_ns and early_ns.
edit_table() {
    local file=$1 port=$2 clock=$3 column=$4 change=$5
    awk -F'\t' -v port="$port" -v clock="$clock" -v column="$column" -v change="$change" 'BEGIN { OFS = "\t" }
        $2 == port && (clock == "" || $4 == clock) {
            if (change == "none") { $column = "" }
            else if (change == "path") { $column = "path" }
            else { $column = sprintf("%.4f", $column + change) }
        }
        { print }' "$file" > "$file.edited" && mv "$file.edited" "$file"
}

# Expect a case to fail with a given message
expect_failure() {
    local name=$1 text=$2 pattern=$3
    shift 3
    python3 scripts/handoff_compare.py "$folder/$name" "$bound_ps" "$@" > "$folder/$name.log" 2>&1
    if [ $? -ne 0 ] && grep -q -- "$pattern" "$folder/$name.log"; then
        echo "view comparison test: ok   $text fails"
        passed=$((passed + 1))
    else
        echo "view comparison test: FAIL $text was not refused, see $folder/$name.log"
        failures=$((failures + 1))
    fi
}

# Expect the written tables to pass
echo "view comparison test: comparing the written tables"
mkdir -p "$folder/good"
for corner in ss_100C_1v60 ff_n40C_1v95; do
    cp "$work/flat_$corner.tsv" "$work/view_$corner.tsv" "$work/flat_shift_$corner.tsv" "$folder/good/"
done
if python3 scripts/handoff_compare.py "$folder/good" "$bound_ps" ss_100C_1v60 ff_n40C_1v95 > "$folder/good.log" 2>&1; then
    echo "view comparison test: ok   the written tables pass"
    passed=$((passed + 1))
else
    echo "view comparison test: FAIL the written tables fail, see $folder/good.log"
    failures=$((failures + 1))
fi

# Give the fast corner the slow view, as a session with several corners would
echo "view comparison test: comparing the fast block with the slow view"
mkdir -p "$folder/slow_view"
cp "$work/flat_ff_n40C_1v95.tsv" "$work/flat_shift_ff_n40C_1v95.tsv" "$folder/slow_view/"
cp "$work/view_ss_100C_1v60.tsv" "$folder/slow_view/view_ff_n40C_1v95.tsv"
expect_failure slow_view "the slow view at the fast corner" "views differ by" ff_n40C_1v95

# Leave one timed port out of the view
echo "view comparison test: comparing a view without the arcs of m_axis_tvalid"
make_case missing
edit_table "$folder/missing/view_ss_100C_1v60.tsv" m_axis_tvalid "" 6 none
edit_table "$folder/missing/view_ss_100C_1v60.tsv" m_axis_tvalid "" 7 none
expect_failure missing "the view without a port's arcs" "m_axis_tvalid .*timed in only one" ss_100C_1v60

# Lengthen the removal time of rst_n in the view
echo "view comparison test: comparing a view whose rst_n removal time is 30 ps longer"
make_case reset_removal
edit_table "$folder/reset_removal/view_ss_100C_1v60.tsv" rst_n clk 7 0.030
expect_failure reset_removal "the view with a wrong removal time of rst_n" "func reset rst_n removal time against clk: views differ" \
    ss_100C_1v60

# Leave the recovery check of ring_rst_n out of the view
echo "view comparison test: comparing a view without the recovery check of ring_rst_n"
make_case reset_recovery
edit_table "$folder/reset_recovery/view_ss_100C_1v60.tsv" ring_rst_n ring_clk 6 none
expect_failure reset_recovery "the view without the recovery check of ring_rst_n" \
    "ring_rst_n recovery time against ring_clk: timed in only one" ss_100C_1v60

# Leave the hold check of scan_en against the ring clock out of the flat block
echo "view comparison test: comparing a block without the hold check of scan_en against ring_clk"
make_case scan_enable
edit_table "$folder/scan_enable/flat_ss_100C_1v60.tsv" scan_en ring_clk 7 none
expect_failure scan_enable "the block without the hold check of scan_en" \
    "scan_en hold time against ring_clk: timed in only one of flat and view (the view)" ss_100C_1v60

# Shorten the hold time of a scan input in the view
echo "view comparison test: comparing a view whose scan_in[4] hold time is 25 ps shorter"
make_case scan_hold
edit_table "$folder/scan_hold/view_ss_100C_1v60.tsv" "scan_in[4]" clk 7 -0.025
expect_failure scan_hold "the view with a wrong hold time of scan_in[4]" "shift scan scan_in hold time against clk: views differ" \
    ss_100C_1v60

# Lengthen a scan output's delay in scan shift alone
echo "view comparison test: comparing a block whose scan_out[3] delay in scan shift is 30 ps longer"
make_case scan_shift
edit_table "$folder/scan_shift/flat_shift_ss_100C_1v60.tsv" "scan_out[3]" clk 6 0.030
expect_failure scan_shift "the block with a longer scan_out[3] delay in shift" \
    "shift scan scan_out longest delay against clk: views differ" ss_100C_1v60

# Start a timed path at the static test mode in the view
echo "view comparison test: comparing a view with a path from test_mode"
make_case static
edit_table "$folder/static/view_ss_100C_1v60.tsv" test_mode "" 6 path
expect_failure static "the view with a path from test_mode" "static port test_mode starts a timed path in the view" \
    ss_100C_1v60

# Leave out the scan shift table
echo "view comparison test: comparing without the scan shift table"
make_case no_shift
rm "$folder/no_shift/flat_shift_ss_100C_1v60.tsv"
expect_failure no_shift "the comparison without the scan shift table" "no table" ss_100C_1v60

echo "$passed passed, $failures failed"
[ "$failures" -eq 0 ]
