# Clock tree preparation

# Keep tie cells apart from their neighbours
# A conb_1 that abuts some cells breaks the npc spacing rule.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Add the spare cells
# They go in before the tree, so that the flow routes their ties with the rest.
source $::env(PROJECT_ROOT)/v2/flow/spares.tcl
