# Stage inputs of release 3.1's flow
# Release 3.1 builds as release 3.0 up to placement. Its clock stage has hooks of its own.

include v3/flow/stages.mk
CTS_HOOKS = v2/flow/back_end.mk v2/flow/cts_prepare.tcl v2/flow/spares.tcl v2/flow/cts_repair.tcl \
	v31/flow/cts_prepare.tcl v31/flow/clock_gates.tcl v31/flow/clock_gate_check.tcl v31/flow/clock_trunk.tcl \
	v31/flow/cts_balance.tcl scripts/clock_budget.py
ROUTE_HOOKS = v2/flow/back_end.mk v2/flow/route_prepare.tcl v31/flow/route_repair.tcl tools/routed_repair.tcl \
	v2/flow/route_finish.tcl

# The closure stage on the routed database comes before metal fill and GDS (v31/v31.mk)
ROUTED_STAGE = closure

# Aims of the closure stage
# Sign-off bounds slew at 0.5 ns; the stage mends each net with a pin over 0.42 ns at ss on the kit's
# maximum rules with metal fill, as sign-off extracts. A register's clock pin may take 150 ps at tt,
# which is 0.238 ns at ss on the same pins of the first full pass (signoff-30), so clock nets aim at
# 0.22 ns at their registers. Setup aims 0.05 ns over its bound, for the wires that the changes add,
# and hold is repaired only under 0.02 ns at ff.
CLOSURE_ROUNDS = 3
CLOSURE_AIMS = CLOSURE_SLEW_AIM=0.42 CLOSURE_CLOCK_PIN_AIM=0.22 CLOSURE_SETUP_MARGIN=0.05 CLOSURE_HOLD_MARGIN=0.02 \
	CLOSURE_PORT_BUFFER=sky130_fd_sc_hd__buf_4 CLOSURE_SPLIT_BUFFER=sky130_fd_sc_hd__buf_8 CLOSURE_MOST_MOVE=30 CLOSURE_MOST_MOVE_NEW=60
