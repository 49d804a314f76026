#!/usr/bin/env bash
# Floorplan check runner
set -euo pipefail

layout=$1
database=$2
synth_report=$3

echo "floorplan check: $database"
env DATABASE="$database" SYNTH_REPORT="$synth_report" $layout scripts/check_floorplan.tcl
