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

# Share of the 0.5 ns spread that each leaf tree may take, and the balance's tolerance
export CLOCK_LEAF_SKEW = 0.2
export CLOCK_BALANCE_TOLERANCE = 0.07
export CLOCK_BALANCE_ROUNDS ?= 4
export CLOCK_BALANCE_QUANTILE = 0.95
