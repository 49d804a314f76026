# Clock tree of release 3.1: gates, trunk and leaf trees

# Add the spare cells and keep tie cells apart
source $::env(PROJECT_ROOT)/v2/flow/cts_prepare.tcl

# Derive the cluster size, trunk stage and delay cells from the kit's Liberty
set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
exec python3 $::env(PROJECT_ROOT)/scripts/clock_budget.py --slow $kit_lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
    --typical $kit_lib/sky130_fd_sc_hd__tt_025C_1v80.lib --rc $::env(PLATFORM_DIR)/setRC.tcl \
    --tcl $::env(PCA_BUILD)/clock_budget.tcl >@ stdout
source $::env(PCA_BUILD)/clock_budget.tcl
set ::clock_root_net clk
set_dont_use $::env(DONT_USE_CELLS)

# Split the gates by place and check the copies
source $::env(PROJECT_ROOT)/v31/flow/clock_gates.tcl
source $::env(PROJECT_ROOT)/v31/flow/clock_gate_check.tcl

# Drive each split gate's enable from a buffer among its copies
# The enable net now reaches every copy across the registers' spread, where the enable's small driver
# left slews of up to 4 ns on the global routes. A repair of the whole design here left buffers that
# the timing repair at global routing sized down again, with 1,100 slew misses behind them.
set block [ord::get_db_block]
set families {}
foreach inst [$block getInsts] {
    if {[regexp {^(.*)_split\d+$} [$inst getName] -> original_name]} {
        dict lappend families $original_name $inst
    }
}
set enable_buffers 0
dict for {original_name copies} $families {
    set pins {}
    set xs {}
    set ys {}
    foreach gate [concat [list [$block findInst $original_name]] $copies] {
        lappend pins [$gate getName]/GATE
        set box [$gate getBBox]
        lappend xs [expr {[$box xMin] / 1000.0}]
        lappend ys [expr {[$box yMin] / 1000.0}]
    }
    insert_buffer -buffer_cell $::env(CLOCK_ENABLE_BUFFER) -load_pins [get_pins $pins] \
        -location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]] \
        -buffer_name clk_enable -net_name clk_enable_net
    incr enable_buffers
}
puts "clock gates: $enable_buffers enable nets of split gates buffered"

# Build the trunk on fixed places, then legalize the gates and the cells that the trunk displaced
source $::env(PROJECT_ROOT)/v31/flow/clock_trunk.tcl
detailed_placement
set ::clock_trunk_names [lmap inst $::clock_trunk_cells {$inst getName}]
set ::clock_tap_names [lmap net $::clock_tap_nets {$net getName}]
foreach inst $::clock_trunk_cells {
    $inst setDoNotTouch 1
}

# Route the trunk at double width and spacing
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $::clock_trunk_nets {
    if {[$net getName] in $::clock_tap_names} continue
    assign_ndr -ndr clock_trunk -net [$net getName]
    $net setDoNotTouch 1
}
set ::clock_trunk_state [trunk_state]

# List every net that the builder is to build for the sample clock
# These are the taps' nets and every net behind a gate under the taps: the copies, the unsplit
# gates and the macro clock gates.
proc gated_nets {clock_nets} {
    set block [ord::get_db_block]
    set names {}
    foreach inst [$block getInsts] {
        set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
        if {$cell eq "" || ![get_property $cell is_clock_gate]} continue
        set input [[$inst findITerm CLK] getNet]
        set output [[$inst findITerm GCLK] getNet]
        if {$input eq "NULL" || $output eq "NULL" || [$input getName] ni $clock_nets} continue
        lappend names [$output getName]
    }
    return $names
}
set clock_gated [gated_nets $::clock_tap_names]
puts "clock tree: building [llength $::clock_tap_names] tap nets and [llength $clock_gated] gated nets of clk"

# Hand the sample clock's nets to the flow's own call of the builder
# The flow clones the tree's inverters next to their loads before that call, so the trees must be
# built after it. The builder copies no gate, since the split has placed them, and holds each tree
# to the share of the spread that the leaf trees may take. Its nets keep the default rule: each
# column's nets to the channels' port-0 registers pass through the 48 um bank gaps, where double
# spacing on the builder's upper levels left the first global route with 217 tracks over the reserve
# against 42 for release 3.0. The trunk keeps its own rule.
set ::env(CTS_ARGS) [list -clk_nets [concat $::clock_tap_names $clock_gated] -max_skew $::env(CLOCK_LEAF_SKEW) -no_gate_clones \
    -apply_ndr none]
