# Interface timing of a timing view

# Read the view under a top of its own
read_liberty $::env(VIEW)
read_verilog $::env(WRAPPER)
link_design pca_view

# Clock, load and derate the view as the block's constraints do
# The view's delay arcs carry no derate, while its setup and hold checks already hold the block's
# own. The design-wide derates of the constraints therefore apply to the view as to any cell.
set channel [open $::env(CONSTRAINTS)]
foreach line [split [read $channel] \n] {
    if {[regexp {^(create_clock|set_load) } $line] || [regexp {^set_timing_derate -(early|late) [\d.]+$} $line]} {
        eval $line
    }
}
close $channel
set_propagated_clock [all_clocks]

# Measure the same ports as on the flat block
source $::env(PROJECT_ROOT)/scripts/handoff_interface.tcl
measure_interface $::env(TABLE)
