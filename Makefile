# Build of pca

DESIGN_JSON ?= design.json
BUILD ?= $(CURDIR)/build/pca
ACC_COUNT ?= 8
NUM_CORES ?= 8

RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
STAMPS = $(BUILD)/stamps
STAGE = scripts/stage.sh
KIT_SRAM = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

include tools/tools.mk
-include $(BUILD)/macros/macros.mk
export MACRO_LIBS

.PHONY: all setup synth floorplan place cts route gds ci ci-flow flow-checks equivalence early-signoff \
	check-floorplan test-withdrawn-macro test-floorplan-check latency picture signoff north-row-ir handoff versions clean

all: gds

# Run-time SRAM views without the withdrawn macro
setup:
	@$(STAGE) $(STAMPS)/setup "flow/setup_macros.tcl $(wildcard $(KIT_SRAM)/lef/*.lef $(KIT_SRAM)/lib/*TT_1p8V_25C.lib)" \
		"$(wildcard $(KIT_SRAM)/lef/*.lef)" -- tclsh flow/setup_macros.tcl $(BUILD)/macros

# Synthesis
synth: setup
	@$(STAGE) $(STAMPS)/synth "$(BUILD)/macros/macros.mk $(MACRO_LIBS) $(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl tools/tools.mk constraints/pca_func.sdc" \
		"ACC_COUNT=$(ACC_COUNT)" -- $(MAKE) --no-print-directory do-synth

.PHONY: do-synth
do-synth:
	@test -n "$(RTL_FILES)" || { echo "synth: $(DESIGN_JSON) lists no RTL files"; exit 1; }
	mkdir -p $(BUILD)/synth
	$(SYNTH_COMMAND) > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	grep -h "cells" $(BUILD)/synth/cells.rpt | head -2

# Floorplan, SRAM placement, taps, power grid and scan swap
FLOORPLAN_INPUTS = $(BUILD)/synth/pca.v $(BUILD)/macros/macros.mk flow/config.mk constraints/pca_func.sdc constraints/pca_flow.sdc \
	flow/scan_swap.tcl flow/macro_place.tcl flow/pdn.tcl
floorplan: synth
	@$(STAGE) $(STAMPS)/floorplan "$(FLOORPLAN_INPUTS)" "" -- $(MAKE) --no-print-directory do-floorplan

.PHONY: do-floorplan
do-floorplan:
	rm -rf $(FLOW_RESULTS) $(BUILD)/flow/logs $(BUILD)/flow/reports
	$(FLOW_COMMAND) do-yosys do-1_synth do-floorplan
	$(MAKE) --no-print-directory save STEP=2_floorplan AS=floorplan
	env DATABASE=$(BUILD)/floorplan.odb SOURCES=$(BUILD)/power_sources.toml $(LAYOUT_SCRIPT) flow/power_sources.tcl \
		> $(BUILD)/power_sources.log 2>&1

# Placement, with the scan chains stitched after the first global placement
PLACE_INPUTS = $(BUILD)/floorplan.def $(BUILD)/floorplan.sdc flow/config.mk flow/regions.tcl flow/io_pins.tcl flow/scan_stitch.tcl
place: floorplan
	@$(STAGE) $(STAMPS)/place "$(PLACE_INPUTS)" "" -- $(MAKE) --no-print-directory do-place

.PHONY: do-place
do-place:
	$(MAKE) --no-print-directory restore FROM=floorplan STEP=2_floorplan
	$(FLOW_COMMAND) do-place
	$(MAKE) --no-print-directory save STEP=3_place AS=place

# Clock tree, with timing repair behind it
CTS_INPUTS = $(BUILD)/place.def $(BUILD)/place.sdc flow/config.mk flow/back_end.mk flow/cts_prepare.tcl \
	flow/cts_repair.tcl constraints/pca_func.sdc constraints/pca_flow.sdc
cts: place
	@$(STAGE) $(STAMPS)/cts "$(CTS_INPUTS)" "" -- $(MAKE) --no-print-directory do-cts

.PHONY: do-cts
do-cts:
	$(MAKE) --no-print-directory restore FROM=place STEP=3_place
	$(FLOW_COMMAND) do-cts
	$(MAKE) --no-print-directory save STEP=4_cts AS=cts

# Global routing with repair and antenna repair, then detailed routing
ROUTE_INPUTS = $(BUILD)/cts.def $(BUILD)/cts.sdc flow/config.mk flow/back_end.mk flow/route_prepare.tcl flow/route_repair.tcl \
	tools/routed_repair.tcl
route: cts
	@$(STAGE) $(STAMPS)/route "$(ROUTE_INPUTS)" "" -- $(MAKE) --no-print-directory do-route

.PHONY: do-route
do-route:
	$(MAKE) --no-print-directory restore FROM=cts STEP=4_cts
	$(FLOW_COMMAND) do-route
	$(MAKE) --no-print-directory save STEP=5_route AS=route

# Layer map for the GDS
# The platform's technology file maps no fill layers, so metal fill would be streamed to wrong
# layers. This copy puts each metal's fill on its fill datatype.
FILL_LAYERS = 'met1.FILL : 36/28';'met2.FILL : 41/28';'met3.FILL : 34/28';'met4.FILL : 51/28';'met5.FILL : 59/28'
LAYER_MAP = $(BUILD)/layers/pca.lyt
$(LAYER_MAP): $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
	mkdir -p $(dir $@)
	sed "s|layer_map('areaid.analog|layer_map($(FILL_LAYERS);'areaid.analog|" $< > $@

# Metal fill, final reports, GDS and the DEF for sign-off
GDS_INPUTS = $(BUILD)/route.def $(BUILD)/route.sdc flow/config.mk flow/back_end.mk
gds: route
	@$(STAGE) $(STAMPS)/gds "$(GDS_INPUTS)" "" -- $(MAKE) --no-print-directory do-gds

.PHONY: do-gds
do-gds: $(LAYER_MAP)
	$(MAKE) --no-print-directory restore FROM=route STEP=5_route
	$(FLOW_COMMAND) KLAYOUT_TECH_FILE=$(LAYER_MAP) do-finish do-gds
	$(MAKE) --no-print-directory save STEP=6_final AS=final
	cp $(FLOW_RESULTS)/6_final.gds $(BUILD)/final.gds

# Give the flow a stage's saved database
# A later stage may run alone, after an earlier one was kept, so it starts from the saved copy.
.PHONY: restore
restore:
	mkdir -p $(FLOW_RESULTS)
	cp $(BUILD)/$(FROM).odb $(FLOW_RESULTS)/$(STEP).odb
	cp $(BUILD)/$(FROM).sdc $(FLOW_RESULTS)/$(STEP).sdc

# Save a stage's database and DEF under build/
.PHONY: save
save:
	cp $(FLOW_RESULTS)/$(STEP).odb $(BUILD)/$(AS).odb
	cp $(FLOW_RESULTS)/$(STEP).sdc $(BUILD)/$(AS).sdc
	env DATABASE=$(BUILD)/$(AS).odb DEF=$(BUILD)/$(AS).def $(LAYOUT_SCRIPT) flow/write_def.tcl > $(BUILD)/$(AS).def.log 2>&1

# Checks of the placed design
flow-checks: place
	env DATABASE=$(BUILD)/place.odb $(LAYOUT_SCRIPT) flow/check_placed.tcl

equivalence: place
	rm -rf $(EQUIV_FOLDER)
	mkdir -p $(EQUIV_FOLDER)/in
	$(EQUIV_REFERENCE) > $(EQUIV_FOLDER)/reference.log 2>&1 || { tail -20 $(EQUIV_FOLDER)/reference.log; exit 1; }
	env DATABASE=$(BUILD)/place.odb NETLIST=$(EQUIV_FOLDER)/in/netlist.v $(LAYOUT_SCRIPT) $(EQUIV_NETLIST_SCRIPT) \
		> $(EQUIV_FOLDER)/netlist.log 2>&1 || { tail -20 $(EQUIV_FOLDER)/netlist.log; exit 1; }
	cp -r $(BUILD)/synth/hints $(EQUIV_FOLDER)/in/hints
	sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@THREADS@|$(NUM_CORES)|" $(EQUIV_JOB) > $(EQUIV_FOLDER)/job.yaml
	$(EQUIV_COMMAND)

early-signoff: place
	signoff run signoff/pca.toml --early $(BUILD)/place.def --out $(BUILD)/signoff/early

check-floorplan: place
	scripts/check_floorplan.sh "$(LAYOUT_SCRIPT)" $(BUILD)/place.odb $(BUILD)/synth/cells.rpt

ci-flow: place
	$(MAKE) --no-print-directory flow-checks
	$(MAKE) --no-print-directory equivalence
	$(MAKE) --no-print-directory early-signoff
	$(MAKE) --no-print-directory check-floorplan

# Own tests of the build
test-withdrawn-macro:
	tests/withdrawn_macro/run.sh $(BUILD)/tests/withdrawn_macro

test-floorplan-check: place
	tests/floorplan_check/run.sh "$(LAYOUT_SCRIPT)" $(BUILD)/place.odb $(BUILD)/synth/cells.rpt $(BUILD)/tests/floorplan_check

# Whole sign-off of the built block
# SIGNOFF_FLAGS takes --record to renew runs/signoff.csv, or --release for the release bars.
SIGNOFF_FLAGS ?=
signoff: gds
	signoff run signoff/pca.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/full
	$(MAKE) --no-print-directory scan-sim xcheck latency-netlist north-row-ir
	$(MAKE) --no-print-directory test-scan-sim test-xcheck test-latency-netlist

# Hand-off views: GDS, abstract, netlist, parasitics, timing views and constraints
# Each corner's timing view is written in a session of its own, so that the fast view keeps the fast delays.
HANDOFF = $(BUILD)/handoff
HANDOFF_FAST_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
handoff: gds
	mkdir -p $(HANDOFF)
	env DATABASE=$(BUILD)/final.odb HANDOFF=$(HANDOFF) CORNER=ss CORNER_LIB=$(SYNTH_SLOW_LIB) \
		$(LAYOUT_SCRIPT) flow/handoff.tcl > $(HANDOFF)/ss.log 2>&1 || { tail -20 $(HANDOFF)/ss.log; exit 1; }
	env DATABASE=$(BUILD)/final.odb HANDOFF=$(HANDOFF) CORNER=ff CORNER_LIB=$(HANDOFF_FAST_LIB) \
		$(LAYOUT_SCRIPT) flow/handoff.tcl > $(HANDOFF)/ff.log 2>&1 || { tail -20 $(HANDOFF)/ff.log; exit 1; }
	cp $(BUILD)/final.gds $(HANDOFF)/pca.gds
	cp constraints/pca_func.sdc constraints/pca_shift.sdc $(HANDOFF)/
	ls -l $(HANDOFF)

# Supply drop along the bank row, from the whole sign-off's IR run
# The row's south edge lies 60 + 397.5 um below the core's north edge, snapped down to a row, at 745.28 um on the fixed die.
NORTH_ROW_BOTTOM ?= 745.28
north-row-ir:
	python3 scripts/north_row_ir.py $(BUILD)/signoff/full/ir $(NORTH_ROW_BOTTOM) \
		$$(python3 -c 'import json; print(json.load(open("$(BUILD)/signoff/full/report.json"))["figures"]["die_width_um"])') 1.60

# Picture of a saved stage for the documents
PICTURE_STAGE ?= place
picture:
	env DEF_IN=$(BUILD)/$(PICTURE_STAGE).def SRAM_LEF=$(BUILD)/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
		PNG_OUT=$(BUILD)/$(PICTURE_STAGE).png QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_picture.tcl \
		> $(BUILD)/$(PICTURE_STAGE).png.log 2>&1
	convert $(BUILD)/$(PICTURE_STAGE).png -resize 1000x doc/$(PICTURE_STAGE).png

# Latency record of the RTL
latency:
	tests/latency/run.sh

# Checks of the final netlist
# They read the routed database as it stands and build no stage, so point FINAL_ODB at any routed database.
FINAL_ODB ?= $(BUILD)/final.odb
NETLIST_CHECKS ?= $(BUILD)/netlist_checks
FINAL_NETLIST = $(NETLIST_CHECKS)/final.v
STITCH_LOG ?= $(BUILD)/flow/logs/sky130hd/pca/base/3_1_place_gp_skip_io.log

.PHONY: scan-sim xcheck latency-netlist test-scan-sim test-xcheck test-latency-netlist
$(FINAL_NETLIST): $(FINAL_ODB) scripts/final_netlist.tcl
	mkdir -p $(dir $@)
	env DATABASE=$(FINAL_ODB) NETLIST=$@ $(LAYOUT_SCRIPT) scripts/final_netlist.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

scan-sim: $(FINAL_NETLIST)
	scripts/scan_sim.sh "$(NETLIST_SIMULATION)" $(FINAL_NETLIST) $(NETLIST_CHECKS)/scan "$(wildcard $(STITCH_LOG))"

xcheck: $(FINAL_NETLIST)
	scripts/xcheck.sh "$(NETLIST_SIMULATION)" $(FINAL_NETLIST) $(NETLIST_CHECKS)/xcheck

latency-netlist: $(FINAL_NETLIST)
	tests/latency/netlist_run.sh "$(NETLIST_SIMULATION)" $(FINAL_NETLIST) $(NETLIST_CHECKS)/latency

test-scan-sim: $(FINAL_NETLIST)
	tests/scan/run.sh "$(NETLIST_SIMULATION)" $(FINAL_NETLIST) $(NETLIST_CHECKS)/tests/scan "$(wildcard $(STITCH_LOG))"

test-xcheck: $(FINAL_NETLIST)
	tests/xcheck/run.sh "$(NETLIST_SIMULATION)" $(FINAL_NETLIST) $(NETLIST_CHECKS)/tests/xcheck

test-latency-netlist: $(FINAL_NETLIST)
	tests/latency/netlist_test.sh "$(NETLIST_SIMULATION)" $(FINAL_NETLIST) $(NETLIST_CHECKS)/tests/latency

ci:
	signoff run signoff/pca.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function
	$(MAKE) --no-print-directory latency
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory test-withdrawn-macro
	$(MAKE) --no-print-directory test-floorplan-check

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)
