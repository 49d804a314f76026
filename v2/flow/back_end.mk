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
# The hook mends the clock tree's own nets and then calls the router's own repair command, which stands
# with the tool files. The repair extracts with the kit's maximum rules, which give the slews that sign-off
# reads at the slow corner. The platform's own rules read them up to 16% lower.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/v2/flow/route_finish.tcl
export PCA_RC_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

# Longest routed wire of a clock-tree net for each weak driver
# A clkbuf_1 read 0.60 ns of slew on 137 um at sign-off, so at 80 um it keeps below 0.42 ns, the
# repair's own aim under the 0.5 ns limit. A clkbuf_2 drives twice as far.
export CLOCK_WIRE_BOUNDS = sky130_fd_sc_hd__clkbuf_1 80 sky130_fd_sc_hd__clkbuf_2 160

# Metal fill
export USE_FILL = 1
