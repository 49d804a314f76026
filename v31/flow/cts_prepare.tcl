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
# to the share of the spread that the leaf trees may take.
set ::env(CTS_ARGS) [list -clk_nets [concat $::clock_tap_names $clock_gated] -max_skew $::env(CLOCK_LEAF_SKEW) -no_gate_clones]
