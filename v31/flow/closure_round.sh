#!/usr/bin/env bash
# One round of the closure: metal fill, extraction at rcmax and rcmin, and the round's script
# Usage: closure_round.sh ROUND INPUT.odb OUTPUT.odb FOLDER REPORT_ONLY
# The environment gives LAYOUT, the layout command line, KIT_RULES, the stem of the kit's extraction
# rules, FILL_CONFIG, the extraction's settings (PROJECT_ROOT, KIT_TECH_LEF, LEFS) and the round's own.
set -uo pipefail

round=$1
input=$2
output=$3
folder=$4
report_only=$5
mkdir -p "$folder"

# Fill the metal and write the DEF
if ! env DATABASE_IN="$input" DEF="$folder/filled.def" $LAYOUT v31/flow/closure_fill.tcl > "$folder/fill.log" 2>&1; then
    tail -n 20 "$folder/fill.log"
    exit 1
fi

# Extract at both RC corners side by side
pids=""
for rc in max min; do
    env HANDOFF_STEP=parasitics HANDOFF="$folder" RC_CORNER=rc$rc RC_RULES="$KIT_RULES.$rc.calibre" DEF="$folder/filled.def" \
        openroad -no_splash -exit -threads 1 v2/flow/handoff.tcl > "$folder/rc$rc.log" 2>&1 &
    pids="$pids $!"
done
for pid in $pids; do
    if ! wait "$pid"; then
        tail -n 20 "$folder"/rc*.log
        exit 1
    fi
done
for rc in max min; do
    if [ ! -s "$folder/pca_rc$rc.spef" ]; then
        echo "closure: no parasitics at rc$rc in $folder"
        exit 1
    fi
done

# Read the figures, and mend the misses unless only reading
if ! env ROUND="$round" DATABASE_IN="$input" DATABASE_OUT="$output" SPEF_SLOW="$folder/pca_rcmax.spef" \
        SPEF_FAST="$folder/pca_rcmin.spef" REPORTS="$folder" CLOSURE_REPORT_ONLY="$report_only" \
        $LAYOUT v31/flow/closure.tcl > "$folder/closure.log" 2>&1; then
    tail -n 20 "$folder/closure.log"
    exit 1
fi
grep -a "^closure round" "$folder/closure.log"
rm -f "$folder/filled.def"
