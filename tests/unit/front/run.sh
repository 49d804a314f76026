#!/bin/sh
# Input stage and reference store unit run

set -e

seed=${1:-1}

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIR:-$repo/rtl}
work=${WORK:-$repo/build/unit/front}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# Simulate the clock gate wrapper with the kit's functional cell model, or with CLOCK_GATE when given
if [ -n "$CLOCK_GATE" ]; then
  gate="$CLOCK_GATE"
else
  gate="$rtl/pca_clock_gate.sv $cells/primitives.v $cells/sky130_fd_sc_hd.v"
fi

mkdir -p "$work"
echo "run.sh: front unit, seed $seed, RTL from $rtl, in $work"
python3 "$here/run_front.py" --work "$work" --seed "$seed" --rtl "$rtl" --gate $gate
