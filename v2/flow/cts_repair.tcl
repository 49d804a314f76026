# Timing repair behind the clock tree

# Read the constraints again
# The port budgets count from the registers' mean clock arrival, which the tree has only now given.
set ::clock_tree_built 1
read_sdc $::env(PCA_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose

# Report the tree
report_clock_skew
report_worst_slack -max
report_worst_slack -min
