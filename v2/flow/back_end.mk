# Flow settings for release 2.1 of pca from the clock tree on

# Clock tree
# Timing repair waits for the constraints to be read again behind the tree, where the port budgets
# count from the registers' mean clock arrival.
export PRE_CTS_TCL = $(PROJECT_ROOT)/v2/flow/cts_prepare.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/v2/flow/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Skew bound of the tree
# Left free, the tree builder spends up to a tenth of the period on skew, which the 10 ns clock
# cannot give. The bound holds the gated branches to the free ones as well.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 0.25
export PCA_CONSTRAINTS = $(PROJECT_ROOT)/constraints/pca_flow.sdc

# Hold margin
# The flow drops HOLD_SLACK_MARGIN before detailed routing, so the repair there reads its own copy.
export PCA_HOLD_MARGIN = 0.1
export HOLD_SLACK_MARGIN = $(PCA_HOLD_MARGIN)

# Global routing, with antenna repair on its routes
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/v2/flow/route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/v2/flow/route_repair.tcl
export SKIP_ANTENNA_REPAIR = 1

# Repair on the routed wires
# The hook mends the clock tree's own nets and then calls the router's own repair command, which stands
# with the tool files. The repair extracts with the kit's maximum rules, which give the slews that sign-off
# reads at the slow corner. The platform's own rules read them up to 16% lower.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/v2/flow/route_finish.tcl
export PCA_RC_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

# Slew aim for the clock tree's nets on routed wire
# Sign-off read 0.66 ns where the global routes' estimate read 0.62 ns, under its 0.5 ns limit at ss,
# and a register clock pin at 0.38 ns at ss reads about 0.14 ns at tt, under that corner's 150 ps.
export CLOCK_SLEW_AIM = 0.38

# Metal fill
export USE_FILL = 1
