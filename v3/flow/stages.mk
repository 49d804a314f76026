# Stage inputs of release 3.0's flow
# The outline, pins, SRAM placement and unit regions are 3.0's own. Every other hook and script is
# release 2.1's, read where it stands in v2/flow.

SCRIPT_DIR = v2/flow
FLOORPLAN_HOOKS = v2/flow/scan_swap.tcl v3/flow/rows.tcl v3/flow/macro_place.tcl v2/flow/pdn.tcl v3/flow/pins.tcl \
	v2/flow/pins.tsv
PLACE_HOOKS = v3/flow/regions.tcl v2/flow/region_procs.tcl v2/flow/scan_stitch.tcl
CTS_HOOKS = v2/flow/back_end.mk v2/flow/cts_prepare.tcl v2/flow/spares.tcl v2/flow/cts_repair.tcl
ROUTE_HOOKS = v2/flow/back_end.mk v2/flow/route_prepare.tcl v2/flow/route_repair.tcl tools/routed_repair.tcl \
	v2/flow/route_finish.tcl
GDS_HOOKS = v2/flow/back_end.mk
