#!/usr/bin/env bash
# Floorplan check runner
set -euo pipefail

# Check an abstract against the layout it was written from
if [ "${1:-}" = "--lef" ]; then
    echo "floorplan check: abstract $4 against $3"
    env DATABASE="$3" ABSTRACT="$4" $2 scripts/check_floorplan_lef.tcl
    exit
fi

layout=$1
database=$2
synth_report=$3

echo "floorplan check: $database"
env DATABASE="$database" SYNTH_REPORT="$synth_report" FLOW_DIR="${FLOW_DIR:-flow}" SIGNOFF_CONFIG="${SIGNOFF_CONFIG:-signoff/pca.toml}" $layout scripts/check_floorplan.tcl
