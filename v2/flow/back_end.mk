# Flow settings for release 2.0 of pca from the clock tree on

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
# The hook calls the router's own repair command, so it stands with the tool files. It extracts with
# the kit's maximum rules, which give the slews that sign-off reads at the slow corner. The
# platform's own rules read them up to 16% lower.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/tools/routed_repair.tcl
export PCA_RC_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

# Metal fill
export USE_FILL = 1
