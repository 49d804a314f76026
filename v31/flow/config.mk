# Flow settings for release 3.1 of pca, the planned clock tree of the compact outline
# Release 3.1 is release 3.0 up to placement. Only the clock stage and what follows it differ.

include $(PROJECT_ROOT)/v3/flow/config.mk

# Clock tree
# The hook splits the clock gates by place, builds the trunk and hands the sample clock's tap and
# gated nets to the flow's own call of the builder. The hook behind it builds the ring clock's tree
# and balances the sample clock's leaf trees before timing repair.
export PRE_CTS_TCL = $(PROJECT_ROOT)/v31/flow/cts_prepare.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/v31/flow/cts_balance.tcl

# Trunk
# Four taps, one for each column of the sinks' spread: a column of about 700 um keeps each leaf
# tree's reach to the channels within what its levels give, and one level fewer than eight taps
# saves a trunk stage.
export CLOCK_TRUNK_CELL = sky130_fd_sc_hd__clkbuf_16
export CLOCK_TAPS = 4

# Largest span of a split gate's cluster, four times the cluster diameter of the gate's derivation
# A gate's registers are cut into clusters by count, and a cluster that spans more is cut again.
export CLOCK_CLUSTER_SPAN = 240

# Buffer of a split gate's enable net, standing among the copies
export CLOCK_ENABLE_BUFFER = sky130_fd_sc_hd__buf_8

# Shares of the 0.5 ns spread
# Each leaf tree may take 0.2 ns. The balance brings every leaf net to within its tolerance of a target
# 0.3 ns under the latest leaf, which leaves about 0.1 ns of the spread to the routed wires.
export CLOCK_LEAF_SKEW = 0.2
export CLOCK_BALANCE_REACH = 0.3
export CLOCK_BALANCE_TOLERANCE = 0.07
export CLOCK_BALANCE_ROUNDS ?= 6

# Balance cells that may drive registers, strong enough to hold the clock-pin slew at tt
export CLOCK_BALANCE_STRONG = sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16

# Repair on the global routes
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/v31/flow/route_repair.tcl

# No signal-net slew passes on the routed database
# Release 3.0's passes size up or split every net over 0.42 ns after the repair on the routed wires.
# On release 3.1's first routed layout they found 178, 186 and 239 nets in their three passes, moved
# 122 cells up to 577 um for room, and stopped the route at 2,483 tracks of congestion, so 3.1 leaves
# those nets to the repair on the routed wires and the clock tree's own step.
unexport SIGNAL_SLEW_AIM

# Target of the mean insertion at ss, as the specification derives it for the pin on the west edge
export CLOCK_INSERTION_TARGET = 4.0
