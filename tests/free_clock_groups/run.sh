#!/usr/bin/env bash
# Test of the free-clock group listing
# Usage: tests/free_clock_groups/run.sh WORK_DIR
set -uo pipefail

work=${1:-build/free_clock_groups_test}
script=scripts/free_clock_groups.py
mkdir -p "$work"
failures=0

# Write a small netlist: eight flops held by a multiplexer, three with a reset and an enable, two behind a
# gate, an enable flop on the ring clock and two that load every clock
netlist=$work/small.v
{
    echo "module small(clk, ring_clk, scan_en, en, en2, en3, rst, d, q);"
    echo "  input clk;"
    echo "  input ring_clk;"
    echo "  input scan_en;"
    echo "  input en;"
    echo "  input en2;"
    echo "  input en3;"
    echo "  input rst;"
    echo "  input [7:0] d;"
    echo "  output [7:0] q;"
    echo "  wire gclk;"
    for bit in 0 1 2 3 4 5 6 7; do
        echo "  sky130_fd_sc_hd__mux2_1 \\hold_mux[$bit]  ("
        echo "    .A0(q[$bit]),"
        echo "    .A1(d[$bit]),"
        echo "    .S(en),"
        echo "    .X(_$((100 + bit))_)"
        echo "  );"
        echo "  sky130_fd_sc_hd__dfxtp_1 \\u_unit.held[$bit]\$_DFFE_PP_  ("
        echo "    .CLK(clk),"
        echo "    .D(_$((100 + bit))_),"
        echo "    .Q(q[$bit])"
        echo "  );"
    done
    for bit in 0 1 2; do
        echo "  sky130_fd_sc_hd__mux2_1 \\reset_mux[$bit]  ("
        echo "    .A0(\\u_unit.count[$bit] ),"
        echo "    .A1(d[$bit]),"
        echo "    .S(en2),"
        echo "    .X(_$((200 + bit))_)"
        echo "  );"
        echo "  sky130_fd_sc_hd__nor2b_1 \\reset_gate[$bit]  ("
        echo "    .A(rst),"
        echo "    .B_N(_$((200 + bit))_),"
        echo "    .Y(_$((210 + bit))_)"
        echo "  );"
        echo "  sky130_fd_sc_hd__dfxtp_1 \\u_unit.count[$bit]\$_SDFFE_PP0P_  ("
        echo "    .CLK(clk),"
        echo "    .D(_$((210 + bit))_),"
        echo "    .Q(\\u_unit.count[$bit] )"
        echo "  );"
    done
    echo "  sky130_fd_sc_hd__sdlclkp_1 \\u_unit.u_gate.u_cell  ("
    echo "    .CLK(clk),"
    echo "    .GATE(en),"
    echo "    .GCLK(gclk),"
    echo "    .SCE(scan_en)"
    echo "  );"
    for bit in 0 1; do
        echo "  sky130_fd_sc_hd__dfxtp_1 \\u_unit.gated[$bit]\$_DFF_P_  ("
        echo "    .CLK(gclk),"
        echo "    .D(d[$bit]),"
        echo "    .Q(\\u_unit.gated[$bit] )"
        echo "  );"
        echo "  sky130_fd_sc_hd__dfxtp_1 \\u_unit.plain[$bit]\$_DFF_P_  ("
        echo "    .CLK(clk),"
        echo "    .D(d[$bit]),"
        echo "    .Q(\\u_unit.plain[$bit] )"
        echo "  );"
    done
    echo "  sky130_fd_sc_hd__edfxtp_1 \\u_ring.flag\$_DFFE_PP_  ("
    echo "    .CLK(ring_clk),"
    echo "    .D(d[0]),"
    echo "    .DE(en3),"
    echo "    .Q(\\u_ring.flag )"
    echo "  );"
    echo "endmodule"
} > "$netlist"

# List the groups of the good netlist
echo "free_clock_groups test: listing $netlist"
if python3 "$script" "$netlist" --top small --output "$work/small.txt" 2> "$work/small.log"; then
    expect() {
        if grep -qF -- "$1" "$work/small.txt"; then
            echo "free_clock_groups test: ok   $2"
        else
            echo "free_clock_groups test: FAIL $2, no line with '$1' in $work/small.txt"
            failures=$((failures + 1))
        fi
    }
    expect "Group 1: 8 flops on clk, enable en (holds while low)" "the held register forms one group of 8"
    expect "  u_unit.held[0:7]" "its bits are collapsed into one bus"
    expect "On gated clocks: 2 (2 behind gates that the RTL instantiates" "the gated flops are counted"
    expect "3 on clk, enable en2 holds at 0, reset rst: u_unit.count[0:2]" "the reset register is found with its reset"
    expect "1 on ring_clk, enable en3 holds at 0: u_ring.flag" "the enable flop is found on the ring clock"
    expect "of which 12 load under an enable" "the two plain flops are not counted as enabled"
else
    echo "free_clock_groups test: FAIL the good netlist was refused, see $work/small.log"
    failures=$((failures + 1))
fi

# Expect the same listing whatever order the interpreter gives its sets
PYTHONHASHSEED=7 python3 "$script" "$netlist" --top small --output "$work/small_again.txt" 2> "$work/small_again.log"
if diff -q <(tail -n +2 "$work/small.txt") <(tail -n +2 "$work/small_again.txt") > /dev/null; then
    echo "free_clock_groups test: ok   a second run gives the same listing"
else
    echo "free_clock_groups test: FAIL a second run gives another listing, see $work/small_again.txt"
    failures=$((failures + 1))
fi

# Expect each broken netlist to fail with its reason
refuse() {
    local name=$1 message=$2 description=$3
    python3 "$script" "$work/$name.v" --top small --output "$work/$name.txt" 2> "$work/$name.log"
    local status=$?
    if [ "$status" -eq 2 ] && grep -qF -- "$message" "$work/$name.log"; then
        echo "free_clock_groups test: ok   $description is refused"
    else
        echo "free_clock_groups test: FAIL $description gave exit $status, see $work/$name.log"
        failures=$((failures + 1))
    fi
}
sed '0,/    .S(en),/s//    .S(en,/' "$netlist" > "$work/cut_pin.v"
refuse cut_pin "cannot parse" "a pin line cut short"
sed '0,/sky130_fd_sc_hd__mux2_1/s//sky130_fd_sc_hd__mux9_1/' "$netlist" > "$work/unknown_cell.v"
refuse unknown_cell "unknown cell sky130_fd_sc_hd__mux9_1" "an unknown cell"
sed '0,/    .CLK(gclk),/s//    .CLK(en),/' "$netlist" > "$work/data_clock.v"
refuse data_clock "neither a free clock nor a gate" "a flop clocked from a data net"
sed '0,/  input en2;/s//  input en2 en3;/' "$netlist" > "$work/bad_port.v"
refuse bad_port "cannot parse" "a declaration that is not Verilog"

echo "$(( 11 - failures )) passed, $failures failed"
[ "$failures" -eq 0 ]
