#!/bin/sh
# Macro clock check on a netlist and on edited copies
#
# Usage: run.sh NETLIST [WORK]

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
netlist=$1
work=${2:-$repo/build/tests/macro_clocks}
phase=u_stats.u_sram_phase.u_macro
amplitude=u_stats.u_sram_amplitude.u_macro
bank=u_ref_store.g_bank
failed=0

if [ ! -f "$netlist" ]; then
  echo "run.sh: no netlist $netlist"
  echo "run.sh: FAIL"
  exit 1
fi
mkdir -p "$work"

# Run the check on one netlist and compare with the expected outcome
expect() {
  outcome=$1
  label=$2
  path=$3
  if python3 "$repo/scripts/macro_clocks.py" "$path" > "$work/$label.log" 2>&1; then
    result=pass
  else
    result=fail
  fi
  grep "FAIL\|PASS" "$work/$label.log" | head -2
  if [ "$result" = "$outcome" ]; then
    echo "run.sh: $label: $result, as expected"
  else
    echo "run.sh: $label: $result, expected $outcome, see $work/$label.log"
    failed=1
  fi
}

# Edit a copy at one macro pin, then check it
variant() {
  outcome=$1
  label=$2
  shift 2
  if python3 "$here/edit_netlist.py" "$netlist" "$work/$label.v" "$@"; then
    expect "$outcome" "$label" "$work/$label.v"
  else
    echo "run.sh: $label: the edit failed"
    failed=1
  fi
}

expect pass netlist "$netlist"

# Faults of the statistics banks' port 1
variant fail clk1_low connect "$phase" clk1 "1'b0"
variant fail csb1_low connect "$amplitude" csb1 "1'b0"

# Faults of the gated pins
variant fail shared_gate share "$bank[1].u_bank.u_sram.u_macro" clk0 "$bank[0].u_bank.u_sram.u_macro:clk0"
variant fail free_clock connect "$bank[2].u_bank.u_sram.u_macro" clk1 clk
variant fail inverted inverter "$bank[3].u_bank.u_sram.u_macro" clk0 sky130_fd_sc_hd__clkinv_2
variant fail open_pin connect "$amplitude" clk0 ""

# Forms that the check must accept
variant pass buffered buffer "$bank[4].u_bank.u_sram.u_macro" clk1 sky130_fd_sc_hd__clkbuf_4
variant pass constant connect "$phase" clk1 "1'b1"

# Cut the netlist short
head -c 200000 "$netlist" > "$work/truncated.v"
expect fail truncated "$work/truncated.v"

if [ "$failed" -ne 0 ]; then
  echo "run.sh: FAIL"
  exit 1
fi
echo "run.sh: PASS"
