# Stage inputs of release 3.1's flow
# Release 3.1 builds as release 3.0 up to placement. Its clock stage has hooks of its own.

include v3/flow/stages.mk
CTS_HOOKS = v2/flow/back_end.mk v2/flow/cts_prepare.tcl v2/flow/spares.tcl v2/flow/cts_repair.tcl \
	v31/flow/cts_prepare.tcl v31/flow/clock_gates.tcl v31/flow/clock_gate_check.tcl v31/flow/clock_trunk.tcl \
	v31/flow/cts_balance.tcl scripts/clock_budget.py
ROUTE_HOOKS = v2/flow/back_end.mk v2/flow/route_prepare.tcl v31/flow/route_repair.tcl tools/routed_repair.tcl \
	v2/flow/route_finish.tcl
