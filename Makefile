# Build of pca

DESIGN_JSON ?= design.json
BUILD ?= $(CURDIR)/build/pca
FLOW_DIR ?= flow
SIGNOFF_CONFIG ?= signoff/pca.toml
ACC_COUNT ?= 8
NUM_CORES ?= 8

RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
STAMPS = $(BUILD)/stamps
STAGE = scripts/stage.sh
KIT_SRAM = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

include tools/tools.mk
include eco/eco.mk
include v2/v2.mk
include v3/v3.mk
include v31/v31.mk
-include $(FLOW_DIR)/stages.mk
-include $(BUILD)/macros/macros.mk
export MACRO_LIBS

.PHONY: all setup synth floorplan place cts route gds ci ci-flow flow-checks equivalence early-signoff \
	check-floorplan check-route7 test-withdrawn-macro test-floorplan-check test-abstract-check latency picture signoff bank-row-ir north-row-ir handoff versions clean

all: gds

# Hooks of the flow's stages, and the folder of the scripts that every flow shares
# A flow that shares another's hooks names them in its stages.mk.
SCRIPT_DIR ?= $(FLOW_DIR)
FLOORPLAN_HOOKS ?= $(FLOW_DIR)/scan_swap.tcl $(FLOW_DIR)/macro_place.tcl $(FLOW_DIR)/pdn.tcl $(wildcard $(FLOW_DIR)/pins.*)
PLACE_HOOKS ?= $(FLOW_DIR)/regions.tcl $(wildcard $(FLOW_DIR)/region_procs.tcl) $(wildcard $(FLOW_DIR)/io_pins.tcl) $(FLOW_DIR)/scan_stitch.tcl
CTS_HOOKS ?= $(FLOW_DIR)/back_end.mk $(FLOW_DIR)/cts_prepare.tcl $(wildcard $(FLOW_DIR)/spares.tcl) $(FLOW_DIR)/cts_repair.tcl
ROUTE_HOOKS ?= $(FLOW_DIR)/back_end.mk $(FLOW_DIR)/route_prepare.tcl $(FLOW_DIR)/route_repair.tcl tools/routed_repair.tcl \
	$(wildcard $(FLOW_DIR)/route_finish.tcl)
GDS_HOOKS ?= $(FLOW_DIR)/back_end.mk

# Run-time SRAM views without the withdrawn macro
setup:
	@$(STAGE) $(STAMPS)/setup "$(SCRIPT_DIR)/setup_macros.tcl $(wildcard $(KIT_SRAM)/lef/*.lef $(KIT_SRAM)/lib/*TT_1p8V_25C.lib)" \
		"$(wildcard $(KIT_SRAM)/lef/*.lef)" -- tclsh $(SCRIPT_DIR)/setup_macros.tcl $(BUILD)/macros

# Synthesis
synth: setup
	@$(STAGE) $(STAMPS)/synth "$(BUILD)/macros/macros.mk $(MACRO_LIBS) $(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl tools/tools.mk constraints/pca_func.sdc" \
		"ACC_COUNT=$(ACC_COUNT) SAMPLE_PERIOD_NS=$(SAMPLE_PERIOD_NS) SYNTH_EXTRA_DONT_USE=$(SYNTH_EXTRA_DONT_USE)" -- $(MAKE) --no-print-directory do-synth

.PHONY: do-synth
do-synth:
	@test -n "$(RTL_FILES)" || { echo "synth: $(DESIGN_JSON) lists no RTL files"; exit 1; }
	mkdir -p $(BUILD)/synth
	$(SYNTH_COMMAND) > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	grep -h "cells" $(BUILD)/synth/cells.rpt | head -2

# Floorplan, SRAM placement, taps, power grid and scan swap
FLOORPLAN_INPUTS = $(BUILD)/synth/pca.v $(BUILD)/macros/macros.mk $(FLOW_DIR)/config.mk constraints/pca_func.sdc constraints/pca_flow.sdc \
	$(FLOORPLAN_HOOKS)
floorplan: synth
	@$(STAGE) $(STAMPS)/floorplan "$(FLOORPLAN_INPUTS)" "" -- $(MAKE) --no-print-directory do-floorplan

.PHONY: do-floorplan
do-floorplan:
	rm -rf $(FLOW_RESULTS) $(BUILD)/flow/logs $(BUILD)/flow/reports
	$(FLOW_COMMAND) do-yosys do-1_synth do-floorplan
	$(MAKE) --no-print-directory save STEP=2_floorplan AS=floorplan
	env DATABASE=$(BUILD)/floorplan.odb SOURCES=$(BUILD)/power_sources.toml $(LAYOUT_SCRIPT) $(SCRIPT_DIR)/power_sources.tcl \
		> $(BUILD)/power_sources.log 2>&1

# Placement, with the scan chains stitched after the first global placement
PLACE_INPUTS = $(BUILD)/floorplan.def $(BUILD)/floorplan.sdc $(FLOW_DIR)/config.mk $(PLACE_HOOKS)
place: floorplan
	@$(STAGE) $(STAMPS)/place "$(PLACE_INPUTS)" "" -- $(MAKE) --no-print-directory do-place

.PHONY: do-place
do-place:
	$(MAKE) --no-print-directory restore FROM=floorplan STEP=2_floorplan
	$(FLOW_COMMAND) do-place
	$(MAKE) --no-print-directory save STEP=3_place AS=place

# Clock tree, with timing repair behind it
CTS_INPUTS = $(BUILD)/place.def $(BUILD)/place.sdc $(FLOW_DIR)/config.mk $(CTS_HOOKS) constraints/pca_func.sdc constraints/pca_flow.sdc
cts: place
	@$(STAGE) $(STAMPS)/cts "$(CTS_INPUTS)" "" -- $(MAKE) --no-print-directory do-cts

.PHONY: do-cts
do-cts:
	$(MAKE) --no-print-directory restore FROM=place STEP=3_place
	$(FLOW_COMMAND) do-cts
	$(MAKE) --no-print-directory save STEP=4_cts AS=cts

# Global routing with repair and antenna repair, then detailed routing
ROUTE_INPUTS = $(BUILD)/cts.def $(BUILD)/cts.sdc $(FLOW_DIR)/config.mk $(ROUTE_HOOKS)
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
# ROUTED_STAGE names the stage whose routed database this takes: route, unless a flow's stages.mk
# adds a stage on the routed database, as release 3.1's closure.
ROUTED_STAGE ?= route
GDS_INPUTS = $(BUILD)/$(ROUTED_STAGE).def $(BUILD)/$(ROUTED_STAGE).sdc $(FLOW_DIR)/config.mk $(GDS_HOOKS)
gds: $(ROUTED_STAGE)
	@$(STAGE) $(STAMPS)/gds "$(GDS_INPUTS)" "" -- $(MAKE) --no-print-directory do-gds

.PHONY: do-gds
do-gds: $(LAYER_MAP)
	$(MAKE) --no-print-directory restore FROM=$(ROUTED_STAGE) STEP=5_route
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
	env DATABASE=$(BUILD)/$(AS).odb DEF=$(BUILD)/$(AS).def $(LAYOUT_SCRIPT) $(SCRIPT_DIR)/write_def.tcl > $(BUILD)/$(AS).def.log 2>&1

# Checks of the placed design
flow-checks: place
	env DATABASE=$(BUILD)/place.odb $(LAYOUT_SCRIPT) $(SCRIPT_DIR)/check_placed.tcl

equivalence: place
	$(MAKE) --no-print-directory do-equivalence EQUIV_DATABASE=$(BUILD)/place.odb

# Equivalence of the routed netlist with the source
# Release 3.1 splits clock gates after synthesis, so its routed netlist is proved on its own.
.PHONY: do-equivalence equivalence-final
equivalence-final:
	$(MAKE) --no-print-directory do-equivalence EQUIV_DATABASE=$(FINAL_ODB) EQUIV_FOLDER=$(BUILD)/equivalence-final \
		EQUIV_JOB=$(EQUIV_ROUTED_JOB)

# Equivalence of the routed netlist with the placed netlist, for a layout whose clock stage changes the
# netlist's gates, and its test on faulty copies of the routed netlist
EQUIV_SPLIT_FOLDER = $(BUILD)/equivalence-split
.PHONY: equivalence-split test-equivalence-split
equivalence-split:
	rm -rf $(EQUIV_SPLIT_FOLDER)
	mkdir -p $(EQUIV_SPLIT_FOLDER)/in
	env DATABASE=$(BUILD)/place.odb NETLIST=$(EQUIV_SPLIT_FOLDER)/in/placed.v $(LAYOUT_SCRIPT) $(EQUIV_NETLIST_SCRIPT) \
		> $(EQUIV_SPLIT_FOLDER)/placed.log 2>&1 || { tail -20 $(EQUIV_SPLIT_FOLDER)/placed.log; exit 1; }
	env DATABASE=$(FINAL_ODB) NETLIST=$(EQUIV_SPLIT_FOLDER)/in/netlist.v $(LAYOUT_SCRIPT) $(EQUIV_NETLIST_SCRIPT) \
		> $(EQUIV_SPLIT_FOLDER)/netlist.log 2>&1 || { tail -20 $(EQUIV_SPLIT_FOLDER)/netlist.log; exit 1; }
	sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@THREADS@|$(NUM_CORES)|" $(EQUIV_SPLIT_JOB) > $(EQUIV_SPLIT_FOLDER)/job.yaml
	cd $$(readlink -f $(EQUIV_SPLIT_FOLDER)) && $(EQUIVALENCE_EXE) --config job.yaml

test-equivalence-split: equivalence-split
	$(EQUIV_SPLIT_BAD_INPUTS) $(EQUIV_SPLIT_FOLDER)

do-equivalence:
	rm -rf $(EQUIV_FOLDER)
	mkdir -p $(EQUIV_FOLDER)/in
	$(EQUIV_REFERENCE) > $(EQUIV_FOLDER)/reference.log 2>&1 || { tail -20 $(EQUIV_FOLDER)/reference.log; exit 1; }
	env DATABASE=$(EQUIV_DATABASE) NETLIST=$(EQUIV_FOLDER)/in/netlist.v $(LAYOUT_SCRIPT) $(EQUIV_NETLIST_SCRIPT) \
		> $(EQUIV_FOLDER)/netlist.log 2>&1 || { tail -20 $(EQUIV_FOLDER)/netlist.log; exit 1; }
	cp -r $(BUILD)/synth/hints $(EQUIV_FOLDER)/in/hints
	sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@THREADS@|$(NUM_CORES)|" $(EQUIV_JOB) > $(EQUIV_FOLDER)/job.yaml
	$(EQUIV_COMMAND)

early-signoff: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place.def --out $(BUILD)/signoff/early

check-floorplan: place
	scripts/check_floorplan.sh "$(LAYOUT_SCRIPT)" $(BUILD)/place.odb $(BUILD)/synth/cells.rpt

ci-flow: place
	$(MAKE) --no-print-directory flow-checks
	$(MAKE) --no-print-directory equivalence
	$(MAKE) --no-print-directory early-signoff
	$(MAKE) --no-print-directory check-floorplan

# Compare a rebuilt layout with its recorded digests
# The DEF must equal the recorded one byte for byte, and the GDS too apart from its time stamps.
# The arguments are the layout's name, its build folder and the file of its digests.
define check_digest
	@python3 scripts/layout_digest.py $(2)/final.def $(2)/final.gds > $(2)/$(1).digest.log
	@cat $(2)/$(1).digest.log
	@for kind in def gds; do \
		expected=$$(sed -n "s/^$$kind //p" $(3)); \
		built=$$(awk -v name=final.$$kind '$$2 ~ name "$$" {print $$1}' $(2)/$(1).digest.log); \
		if [ -n "$$expected" ] && [ "$$expected" = "$$built" ]; then echo "$(1) $$kind: equal to the recorded digest"; \
		else echo "$(1) $$kind: differs from $(1) ($$built, expected $$expected)"; exit 1; fi; \
	done
endef

# Rebuild of route-7
ROUTE7_DIGEST = runs/route7.digest
check-route7: gds
	$(call check_digest,route-7,$(BUILD),$(ROUTE7_DIGEST))

# Own tests of the build
test-withdrawn-macro:
	tests/withdrawn_macro/run.sh $(BUILD)/tests/withdrawn_macro

test-floorplan-check: place
	tests/floorplan_check/run.sh "$(LAYOUT_SCRIPT)" $(BUILD)/place.odb $(BUILD)/synth/cells.rpt $(BUILD)/tests/floorplan_check

test-abstract-check: place
	tests/floorplan_check/abstract_run.sh "$(LAYOUT_SCRIPT)" $(BUILD)/place.odb $(BUILD)/tests/abstract_check

# Comparison of two abstracts in outline and pins, on faulty copies of the abstract that the test above writes
.PHONY: test-abstract-compare
test-abstract-compare: test-abstract-check
	tests/abstract_compare/run.sh $(BUILD)/tests/abstract_check/pca.lef $(BUILD)/tests/abstract_compare

# Whole sign-off of release 3.1, the planned clock tree of the compact outline
# make signoff is release 3.1's sign-off (v31/v31.mk). SIGNOFF_FLAGS takes --record to renew 3.1's rows of
# runs/signoff.csv, or --release for the release bars.
SIGNOFF_FLAGS ?=
.PHONY: signoff signoff-3.0 signoff-2.1 signoff-2.0 signoff-1.1 signoff-1.0
signoff: signoff-3.1

# Whole sign-off of release 3.0, the compact outline
# It builds route-3.0-f from 2.1's RTL to GDS and checks it against its digests, runs 3.0's ECO on it
# (v3/v3.mk), checks the ECO's layout, eco-3.0-a, against its digests, and signs it off with the
# project's own checks of its netlist.
signoff-3.0:
	$(MAKE) --no-print-directory check-route-3.0
	$(MAKE) --no-print-directory check-eco-3.0
	signoff run signoff/pca_30_eco.toml $(SIGNOFF_FLAGS) --out $(V3_ECO_BUILD)/signoff/full
	$(MAKE) --no-print-directory eco-3.0-own-checks

# Rebuild of eco-3.0-a, the ECO's layout of release 3.0
ECO_3_0_DIGEST = runs/eco-3.0-a.digest
.PHONY: check-eco-3.0
check-eco-3.0:
	$(MAKE) --no-print-directory eco-3.0
	$(call check_digest,eco-3.0-a,$(V3_ECO_BUILD),$(ECO_3_0_DIGEST))

# Rebuild of route-3.0-f, the layout of release 3.0
ROUTE_3_0_DIGEST = runs/route-3.0.digest
.PHONY: check-route-3.0
check-route-3.0:
	$(MAKE) --no-print-directory v3-gds
	$(call check_digest,route-3.0,$(V3_BUILD),$(ROUTE_3_0_DIGEST))

# Whole sign-off of release 2.1, the 100 MHz grade
# It builds route-7, which the frozen check compares 2.1 with, checks it against its digests, builds 2.1
# from its RTL to GDS, checks it against route-2.1's digests and signs it off with the project's own checks
# of its netlist.
signoff-2.1:
	$(MAKE) --no-print-directory check-route7
	$(MAKE) --no-print-directory check-route-2.1
	signoff run signoff/pca_21.toml $(SIGNOFF_FLAGS) --out $(V2_BUILD)/signoff/full
	$(MAKE) --no-print-directory v2-own-checks

# Rebuild of route-2.1, the layout of release 2.1
ROUTE_2_1_DIGEST = runs/route-2.1.digest
.PHONY: check-route-2.1
check-route-2.1:
	$(MAKE) --no-print-directory v2-gds
	$(call check_digest,route-2.1,$(V2_BUILD),$(ROUTE_2_1_DIGEST))

# Source of release 2.0, from its release commit
# v2/ now holds release 2.1, so release 2.0 is rebuilt from the tree of the commit that released it (tag v2.0).
# The hash names it, so that a clone without tags finds it too. Each copy starts with an empty build folder,
# so that every stage of 2.0 and of route-7 under it is built again from that commit.
RELEASE_2_0_COMMIT = da05bfc0aecf15b6230198f42e699c3813c2f1af
RELEASE_2_0 = $(CURDIR)/build/release-2.0
RELEASE_2_0_SOURCE = $(RELEASE_2_0)/source
RELEASE_2_0_DIGEST = runs/route-2.0-b.digest
define release_2_0_source
	@command -v git > /dev/null || { echo "release 2.0: git is not installed, so commit $(RELEASE_2_0_COMMIT) cannot be read"; exit 1; }
	@git cat-file -e "$(RELEASE_2_0_COMMIT)^{commit}" 2> /dev/null \
		|| { echo "release 2.0: commit $(RELEASE_2_0_COMMIT) is not in this checkout, which must be a clone with that history"; exit 1; }
	rm -rf $(1)
	mkdir -p $(1)/source
	git archive --output=$(1)/source.tar $(RELEASE_2_0_COMMIT)
	tar -x -f $(1)/source.tar -C $(1)/source
endef

.PHONY: release-2.0-source
release-2.0-source:
	$(call release_2_0_source,$(RELEASE_2_0))

# Whole sign-off of release 2.0
# The release tree's own make signoff builds route-7 and route-2.0-b in its build folder, signs off 2.0 with
# signoff/pca_100.toml and runs 2.0's own checks. The rebuilt layout must then equal route-2.0-b's digests.
# The tree's make runs without this checkout's exported macro list, which its own build sets. With --record,
# SIGNOFF_FLAGS renews the rows of the release tree's copy of runs/signoff.csv, not of this checkout's.
signoff-2.0: release-2.0-source
	env -u MACRO_LIBS $(MAKE) --no-print-directory -C $(RELEASE_2_0_SOURCE) signoff NUM_CORES=$(NUM_CORES) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)"
	$(call check_digest,route-2.0-b,$(RELEASE_2_0_SOURCE)/build/pca-2.0,$(RELEASE_2_0_DIGEST))

# Whole sign-off of release 1.1
# It rebuilds route-7 and checks it against its digest, runs the ECO and spare stages on it, checks the ECO's
# layout, eco-2, against its digest, and signs it off with the project's own checks of its netlist.
ROUTE7_STITCH_LOG = $(CURDIR)/build/pca/flow/logs/sky130hd/pca/base/3_1_place_gp_skip_io.log
ECO_STITCH_LOG ?= $(ROUTE7_STITCH_LOG)
ECO_1_1_DIGEST = runs/eco-2.digest
signoff-1.1: eco
	$(MAKE) --no-print-directory check-route7
	$(call check_digest,eco-2,$(ECO_BUILD),$(ECO_1_1_DIGEST))
	signoff run signoff/pca_eco.toml $(SIGNOFF_FLAGS) --out $(ECO_BUILD)/signoff/full
	$(MAKE) --no-print-directory own-checks BUILD=$(ECO_BUILD) STITCH_LOG=$(ECO_STITCH_LOG)

# Whole sign-off of release 1.0 on route-7
signoff-1.0: gds
	signoff run signoff/pca.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/full
	$(MAKE) --no-print-directory own-checks

# Failing endpoints of a sign-off run's timing, sorted into the plan's classes
# It reads the run's layout and slow-corner parasitics, and fails if that run left none.
TIMING_RUN ?= $(BUILD)/signoff/full
.PHONY: timing-classes
timing-classes:
	mkdir -p $(BUILD)/classes
	env LIBERTY="$(SYNTH_SLOW_LIB) $(BUILD)/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lib" \
		DATABASE=$(TIMING_RUN)/layout/final.odb SPEF=$(TIMING_RUN)/parasitics/ss_100C_1v60.spef \
		SDC=constraints/pca_func.sdc SAMPLE_PERIOD_NS=$(SAMPLE_PERIOD_NS) PATHS=$(BUILD)/classes/func_ss.json \
		$(EXTRACTION_SCRIPT) scripts/period_paths.tcl > $(BUILD)/classes/paths.log 2>&1 \
		|| { tail -20 $(BUILD)/classes/paths.log; exit 1; }
	grep "worst slack\|period paths" $(BUILD)/classes/paths.log
	python3 scripts/period_classes.py --none-failing-ok $(BUILD)/classes/func_ss.json $(BUILD)/classes/func_ss_classes.json

# Own checks of a signed-off layout, and their tests on bad inputs
# OWN_CHECKS_MORE names the checks of one release alone, such as the macro clocks of 2.1.
OWN_CHECKS_MORE ?=
.PHONY: own-checks
own-checks:
	$(MAKE) --no-print-directory scan-sim xcheck latency-netlist bank-row-ir $(OWN_CHECKS_MORE)
	$(MAKE) --no-print-directory test-scan-sim test-xcheck test-latency-netlist $(addprefix test-,$(OWN_CHECKS_MORE))

# Power of a sign-off run by group
# It reads the run's power tables, activity and netlist, and fails where they disagree with its report.
POWER_RUN ?= $(BUILD)/signoff/full
.PHONY: power-breakdown test-power-breakdown
power-breakdown:
	python3 scripts/power_breakdown.py $(POWER_RUN)

test-power-breakdown:
	tests/power_breakdown/run.sh $(POWER_RUN) $(BUILD)/power_breakdown_test

# Hand-off views: GDS, abstract, netlists, parasitics, constraints and timing views
# Parasitics are extracted in OpenROAD from the DEF with the kit's rules of each RC corner, as sign-off
# extracts them. Each corner's timing view is written in a session of its own, so that the fast view
# keeps the fast corner's delays, and its interface is compared with the flat block's at that corner,
# in the functional mode on every port and in scan shift on the scan ports.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_BOUND_PS = 20
HANDOFF_CORNERS = ss_100C_1v60:max tt_025C_1v80:nom ff_n40C_1v95:min
KIT_CELLS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
KIT_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
PLATFORM_LEF = $(FLOW_HOME)/platforms/sky130hd/lef
HANDOFF_THREADS ?= 4
HANDOFF_SCRIPT = env PROJECT_ROOT=$(CURDIR) HANDOFF=$(HANDOFF) DATABASE=$(BUILD)/final.odb
HANDOFF_LAYOUT = $(LAYOUT_SCRIPT) -threads $(HANDOFF_THREADS)
EXTRACTION_SCRIPT = openroad -no_splash -exit -threads $(HANDOFF_THREADS)

# make handoff writes the views of release 3.1, which make signoff signs off, after release 3.0's, and checks
# that 3.1's abstract equals 3.0's in outline and pins, so that a chip can take 3.1 in 3.0's place; handoff-3.0,
# handoff-2.1, handoff-2.0, handoff-1.1 and handoff-1.0 write those of the earlier releases. views writes them
# for whichever build the variables name.
.PHONY: do-handoff views handoff-3.0 handoff-2.1 handoff-2.0 handoff-1.1 handoff-1.0
handoff: handoff-3.0
	$(MAKE) --no-print-directory v31-views
	python3 scripts/abstract_compare.py $(V3_ECO_BUILD)/handoff/pca.lef $(V31_BUILD)/handoff/pca.lef \
		> $(V31_BUILD)/handoff/pca_abstract.txt; status=$$?; cat $(V31_BUILD)/handoff/pca_abstract.txt; exit $$status
	tests/abstract_compare/run.sh $(V31_BUILD)/handoff/pca.lef $(V31_BUILD)/handoff/work/abstract_tests

handoff-3.0: eco-3.0
	$(MAKE) --no-print-directory eco-3.0-handoff

# Write release 2.1's views, from its own build
handoff-2.1:
	$(MAKE) --no-print-directory v2-views

# Write release 2.0's views in its release tree, from a layout equal to route-2.0-b
handoff-2.0: release-2.0-source
	env -u MACRO_LIBS $(MAKE) --no-print-directory -C $(RELEASE_2_0_SOURCE) handoff NUM_CORES=$(NUM_CORES)
	$(call check_digest,route-2.0-b,$(RELEASE_2_0_SOURCE)/build/pca-2.0,$(RELEASE_2_0_DIGEST))

handoff-1.1: eco-handoff

handoff-1.0: views

views: gds
	$(MAKE) --no-print-directory do-handoff

do-handoff:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF_WORK)
	@echo "handoff: layout, as sign-off reads it"
	cp $(BUILD)/final.gds $(HANDOFF)/pca.gds
	@echo "handoff: abstract"
	$(HANDOFF_SCRIPT) HANDOFF_STEP=abstract $(HANDOFF_LAYOUT) $(SCRIPT_DIR)/handoff.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/abstract.log; exit 1; }
	python3 scripts/handoff_abstract.py $(HANDOFF_WORK)/pca_raw.lef $(HANDOFF)/pca.lef
	scripts/check_floorplan.sh --lef "$(LAYOUT_SCRIPT)" $(BUILD)/final.odb $(HANDOFF)/pca.lef
	@echo "handoff: netlists"
	$(HANDOFF_SCRIPT) HANDOFF_STEP=netlist $(HANDOFF_LAYOUT) $(SCRIPT_DIR)/handoff.tcl > $(HANDOFF_WORK)/netlist.log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/netlist.log; exit 1; }
	for pair in $(HANDOFF_CORNERS); do \
		rc=$${pair##*:}; \
		echo "handoff: parasitics at the $$rc RC corner"; \
		$(HANDOFF_SCRIPT) HANDOFF_STEP=parasitics RC_CORNER=rc$$rc RC_RULES=$(KIT_RULES).$$rc.calibre \
			KIT_TECH_LEF=$(KIT_CELLS)/techlef/sky130_fd_sc_hd__nom.tlef DEF=$(BUILD)/final.def \
			LEFS="$(PLATFORM_LEF)/sky130_fd_sc_hd.tlef $(PLATFORM_LEF)/sky130_fd_sc_hd_merged.lef $(MACRO_LEFS)" \
			$(EXTRACTION_SCRIPT) $(SCRIPT_DIR)/handoff.tcl > $(HANDOFF_WORK)/rc$$rc.log 2>&1 \
			|| { tail -20 $(HANDOFF_WORK)/rc$$rc.log; exit 1; }; \
		libs="$$libs $${pair%%:*} $(KIT_CELLS)/lib/sky130_fd_sc_hd__$${pair%%:*}.lib"; \
		spefs="$$spefs $${pair%%:*} $(HANDOFF)/pca_rc$$rc.spef"; \
	done; \
	for mode in func shift; do \
		echo "handoff: constraints of the $$mode mode"; \
		$(HANDOFF_SCRIPT) HANDOFF_STEP=constraints MODE=$$mode CORNER_LIBS="$$libs" CORNER_SPEFS="$$spefs" \
			$(HANDOFF_LAYOUT) $(SCRIPT_DIR)/handoff.tcl > $(HANDOFF_WORK)/$$mode.log 2>&1 \
			|| { tail -20 $(HANDOFF_WORK)/$$mode.log; exit 1; }; \
	done
	for pair in $(HANDOFF_CORNERS); do \
		corner=$${pair%%:*}; \
		echo "handoff: timing view at $$corner"; \
		$(HANDOFF_SCRIPT) HANDOFF_STEP=view CORNER=$$corner CORNER_LIB=$(KIT_CELLS)/lib/sky130_fd_sc_hd__$$corner.lib \
			CORNER_SPEF=$(HANDOFF)/pca_rc$${pair##*:}.spef \
			$(HANDOFF_LAYOUT) $(SCRIPT_DIR)/handoff.tcl > $(HANDOFF_WORK)/$$corner.log 2>&1 \
			|| { tail -20 $(HANDOFF_WORK)/$$corner.log; exit 1; }; \
		$(HANDOFF_SCRIPT) HANDOFF_STEP=shift CORNER=$$corner CORNER_LIB=$(KIT_CELLS)/lib/sky130_fd_sc_hd__$$corner.lib \
			CORNER_SPEF=$(HANDOFF)/pca_rc$${pair##*:}.spef \
			$(HANDOFF_LAYOUT) $(SCRIPT_DIR)/handoff.tcl > $(HANDOFF_WORK)/shift_$$corner.log 2>&1 \
			|| { tail -20 $(HANDOFF_WORK)/shift_$$corner.log; exit 1; }; \
		env PROJECT_ROOT=$(CURDIR) VIEW=$(HANDOFF)/pca_$$corner.lib WRAPPER=$(HANDOFF_WORK)/pca_view.v \
			CONSTRAINTS=$(HANDOFF)/pca_func.sdc TABLE=$(HANDOFF_WORK)/view_$$corner.tsv \
			$(HANDOFF_LAYOUT) scripts/handoff_view.tcl > $(HANDOFF_WORK)/view_$$corner.log 2>&1 \
			|| { tail -20 $(HANDOFF_WORK)/view_$$corner.log; exit 1; }; \
	done
	python3 scripts/handoff_compare.py $(HANDOFF_WORK) $(HANDOFF_BOUND_PS) $(foreach pair,$(HANDOFF_CORNERS),$(firstword $(subst :, ,$(pair)))) \
		> $(HANDOFF)/pca_views.txt; status=$$?; cat $(HANDOFF)/pca_views.txt; exit $$status
	tests/handoff/compare_run.sh $(HANDOFF_WORK) $(HANDOFF_WORK)/tests $(HANDOFF_BOUND_PS)
	ls -l $(HANDOFF)

# Supply drop along the bank rows, from the whole sign-off's IR run
# The rows are found by query in FINAL_ODB, the routed database that the sign-off run's DEF was written
# from. The sign-off run keeps its own copy of the layout in an older database schema, which the router
# does not read.
bank-row-ir:
	env DATABASE=$(FINAL_ODB) $(LAYOUT_SCRIPT) scripts/bank_rows.tcl > $(BUILD)/bank_rows.log 2>&1 \
		|| { tail -20 $(BUILD)/bank_rows.log; exit 1; }
	grep "^bank rows" $(BUILD)/bank_rows.log
	python3 scripts/bank_row_ir.py $(BUILD)/signoff/full/ir \
		$$(python3 -c 'import json; print(json.load(open("$(BUILD)/signoff/full/report.json"))["figures"]["die_width_um"])') \
		1.60 $$(sed -n "s/^bank rows: //p" $(BUILD)/bank_rows.log)

# Bank row query against databases with faults
.PHONY: test-bank-rows
test-bank-rows:
	tests/bank_rows/run.sh "$(LAYOUT_SCRIPT)" $(FINAL_ODB) $(BUILD)/tests/bank_rows

# Former name of the drop check, from when one row of banks held them all
north-row-ir: bank-row-ir

# Global-routing overflow of a routed database
# A fresh global route at the flow's reserve, in a session that writes nothing back, counts two layouts alike.
# DATABASE names the routed database, and CONGESTION_SDC its constraints.
CONGESTION_FOLDER ?= $(BUILD)/congestion
CONGESTION_NAME = $(notdir $(patsubst %/,%,$(dir $(DATABASE))))-$(basename $(notdir $(DATABASE)))
CONGESTION_SDC ?= $(dir $(DATABASE))final.sdc
.PHONY: congestion
congestion:
	@test -f "$(DATABASE)" || { echo "congestion: no database at DATABASE=$(DATABASE)"; exit 1; }
	@test -f "$(CONGESTION_SDC)" || { echo "congestion: no constraints at CONGESTION_SDC=$(CONGESTION_SDC)"; exit 1; }
	mkdir -p $(CONGESTION_FOLDER)
	env DATABASE=$(DATABASE) SDC=$(CONGESTION_SDC) PLACED=$(PLACED) FAST_LIB=$(ECO_FAST_LIB) MACRO_FAST_LIBS="$(MACRO_FAST_LIBS)" \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd GLOBAL_ROUTE_ARGS="$(call ECO_FLOW_SETTING,GLOBAL_ROUTE_ARGS)" \
		REPORT=$(CONGESTION_FOLDER)/$(CONGESTION_NAME).rpt $(LAYOUT_SCRIPT) -threads $(NUM_CORES) scripts/congestion.tcl \
		> $(CONGESTION_FOLDER)/$(CONGESTION_NAME).log 2>&1 || { tail -20 $(CONGESTION_FOLDER)/$(CONGESTION_NAME).log; exit 1; }
	grep -h "GRT-9010\|^congestion" $(CONGESTION_FOLDER)/$(CONGESTION_NAME).log

# Global route of the placement at the flow's reserve, and its map
# A floorplan is judged here, before the tree and detailed routing.
PLACED ?= 0
.PHONY: place-congestion
place-congestion: place
	$(MAKE) --no-print-directory congestion DATABASE=$(BUILD)/place.odb CONGESTION_SDC=$(BUILD)/place.sdc PLACED=1
	python3 scripts/congestion_map.py $(CONGESTION_FOLDER)/$(notdir $(BUILD))-place.rpt \
		$$(sed -n 's/^export DIE_AREA = 0 0 //p' $(FLOW_DIR)/config.mk) $(CONGESTION_FOLDER)/place.png

# Picture of a saved stage for the documents
PICTURE_STAGE ?= place
PICTURE_OUT ?= doc/$(PICTURE_STAGE).png
picture:
	env DEF_IN=$(BUILD)/$(PICTURE_STAGE).def SRAM_LEF=$(BUILD)/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
		PNG_OUT=$(BUILD)/$(PICTURE_STAGE).png QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_picture.tcl \
		> $(BUILD)/$(PICTURE_STAGE).png.log 2>&1
	convert $(BUILD)/$(PICTURE_STAGE).png -resize 1000x $(PICTURE_OUT)

# Picture of the clock nets of the final layout
CLOCK_PICTURE_OUT ?= doc/clock.png
.PHONY: clock-picture
clock-picture:
	env DEF_IN=$(BUILD)/final.def SRAM_LEF=$(BUILD)/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
		PNG_OUT=$(BUILD)/clock.png QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/clock_picture.tcl \
		> $(BUILD)/clock.png.log 2>&1 || { tail -20 $(BUILD)/clock.png.log; exit 1; }
	convert $(BUILD)/clock.png -resize 1000x $(CLOCK_PICTURE_OUT)

# Latency record of the RTL
latency:
	tests/latency/run.sh

# Equivalence proofs of the mutants that the benches cannot catch
.PHONY: mutant-proofs
mutant-proofs:
	tests/mutant_proofs/run.sh $(BUILD)/mutant_proofs

# Unit benches, with the window bank at the built ACC_COUNT and at 16
.PHONY: unit
unit:
	tests/unit/run_all.sh $(CURDIR)/build/unit "$(sort $(ACC_COUNT) 16)"

# Input stage's bench on the patched RTL of releases 1.1 and 3.0
.PHONY: unit-front-eco
unit-front-eco:
	$(MAKE) --no-print-directory eco-source
	$(MAKE) --no-print-directory eco-3.0-source
	env RTL_DIR=$(ECO_SOURCE)/rtl WORK=$(CURDIR)/build/unit-eco/front-1.1 sh tests/unit/front/run.sh
	env RTL_DIR=$(V3_ECO_BUILD)/source/v2/rtl WORK=$(CURDIR)/build/unit-eco/front-3.0 sh tests/unit/front/run.sh

# Placed timing by class
# The placed DEF is timed at the slow corner in the functional mode, with OCV and uncertainty, on
# wires estimated from the placement and ideal clocks, and its failing endpoints are sorted by class.
SAMPLE_PERIOD_NS ?= 12.5
PLACED_TIMING = $(BUILD)/placed_timing
PLACED_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	$(BUILD)/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef
.PHONY: placed-timing clock-tree edge-paths
placed-timing:
	mkdir -p $(PLACED_TIMING)
	env LEFS="$(PLACED_LEFS)" LIBERTY="$(SYNTH_SLOW_LIB) $(BUILD)/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lib" \
		DEF=$(BUILD)/place.def RC_SCRIPT=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl \
		SDC=constraints/pca_func.sdc SAMPLE_PERIOD_NS=$(SAMPLE_PERIOD_NS) PATHS=$(PLACED_TIMING)/func_ss.json \
		openroad -no_splash -exit -threads 4 scripts/placed_paths.tcl > $(PLACED_TIMING)/paths.log 2>&1 \
		|| { tail -20 $(PLACED_TIMING)/paths.log; exit 1; }
	grep "^worst slack\|^tns\|placed paths" $(PLACED_TIMING)/paths.log
	python3 scripts/period_classes.py --none-failing-ok $(PLACED_TIMING)/func_ss.json $(PLACED_TIMING)/func_ss_classes.json

# Worst path of each stage of the reference read, on the placement's wires
edge-paths:
	mkdir -p $(PLACED_TIMING)
	env LEFS="$(PLACED_LEFS)" LIBERTY="$(SYNTH_SLOW_LIB) $(BUILD)/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lib" \
		DEF=$(BUILD)/place.def RC_SCRIPT=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl \
		SDC=constraints/pca_func.sdc SAMPLE_PERIOD_NS=$(SAMPLE_PERIOD_NS) REPORT=$(PLACED_TIMING)/edges.tsv \
		openroad -no_splash -exit -threads 4 scripts/edge_paths.tcl > $(PLACED_TIMING)/edges.log 2>&1 \
		|| { tail -20 $(PLACED_TIMING)/edges.log; exit 1; }
	grep "^edge paths" $(PLACED_TIMING)/edges.log

# Taps of the sample clock's trunk and the target of its mean insertion, from the flow's settings
# The taps are empty where the flow builds no trunk, and the report then expects no taps. Placement
# wires are estimated with the platform's layer values, as the flow estimates them.
CLOCK_TREE_TAPS = $(shell sed -n 's/^export CLOCK_TAPS *[?:]*= *//p' $(FLOW_DIR)/config.mk)
CLOCK_TREE_TARGET = $(shell sed -n 's/^export CLOCK_INSERTION_TARGET *[?:]*= *//p' $(FLOW_DIR)/config.mk)
CLOCK_TREE_RC = $(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# Insertion delay and skew of the clock trees, on the placement's wires
clock-tree:
	mkdir -p $(BUILD)/clock_tree
	env DATABASE=$(BUILD)/cts.odb REPORT=$(BUILD)/clock_tree/cts.tsv SAMPLE_PERIOD_NS=$(SAMPLE_PERIOD_NS) RC_SCRIPT=$(CLOCK_TREE_RC) \
		CLOCK_TAPS=$(CLOCK_TREE_TAPS) CLOCK_INSERTION_TARGET=$(CLOCK_TREE_TARGET) $(LAYOUT_SCRIPT) scripts/clock_tree.tcl > $(BUILD)/clock_tree/cts.log 2>&1 \
		|| { tail -20 $(BUILD)/clock_tree/cts.log; exit 1; }
	grep "^clock tree" $(BUILD)/clock_tree/cts.log

# The same on the final layout, with its extracted parasitics
.PHONY: clock-tree-routed
clock-tree-routed:
	mkdir -p $(BUILD)/clock_tree
	env DATABASE=$(BUILD)/final.odb SPEF=$(FLOW_RESULTS)/6_final.spef REPORT=$(BUILD)/clock_tree/final.tsv \
		SAMPLE_PERIOD_NS=$(SAMPLE_PERIOD_NS) CLOCK_TAPS=$(CLOCK_TREE_TAPS) CLOCK_INSERTION_TARGET=$(CLOCK_TREE_TARGET) \
		$(LAYOUT_SCRIPT) scripts/clock_tree.tcl \
		> $(BUILD)/clock_tree/final.log 2>&1 || { tail -20 $(BUILD)/clock_tree/final.log; exit 1; }
	grep "^clock tree" $(BUILD)/clock_tree/final.log

# The clock-tree report against databases with a cut tap, a missing tap and cut clock pins
.PHONY: test-clock-tree
test-clock-tree:
	env SAMPLE_PERIOD_NS=$(SAMPLE_PERIOD_NS) tests/clock_tree/run.sh "$(LAYOUT_SCRIPT)" $(BUILD)/cts.odb \
		"$(CLOCK_TREE_TAPS)" $(BUILD)/tests/clock_tree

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

# Macro clock pins of the final netlist
# Release 2.1 ties the statistics banks' port 1 high and gates every other macro clock pin on its own.
.PHONY: macro-clocks test-macro-clocks
macro-clocks: $(FINAL_NETLIST)
	python3 scripts/macro_clocks.py $(FINAL_NETLIST)

test-macro-clocks: $(FINAL_NETLIST)
	tests/macro_clocks/run.sh $(FINAL_NETLIST) $(NETLIST_CHECKS)/tests/macro_clocks

# Split clock gates of the final layout
# Every copy of a gate that release 3.1 splits by place must keep its original's enable and test nets.
.PHONY: gate-copies test-gate-copies test-clock-gates
gate-copies:
	env DATABASE=$(FINAL_ODB) $(LAYOUT_SCRIPT) v31/flow/clock_gate_check.tcl

# A copy with its test input tied low must fail the gate check and the scan flush of the final netlist
test-gate-copies: $(FINAL_NETLIST)
	tests/clock_gates/final_run.sh "$(LAYOUT_SCRIPT)" "$(NETLIST_SIMULATION)" $(FINAL_ODB) $(FINAL_NETLIST) \
		$(NETLIST_CHECKS)/tests/gate_copies "$(wildcard $(STITCH_LOG))"

# Gate split of a placed design, its check, and the check against a tied-low copy
test-clock-gates: place
	tests/clock_gates/run.sh "$(LAYOUT_SCRIPT)" $(BUILD)/place.odb $(BUILD)/tests/clock_gates

# Continuous integration
# The function checks, the unit benches and the layout's tests use separate build folders, so they
# run side by side, each printing its output when it ends. The patched source is written first,
# since the unit benches read it too. Each part calls make one job at a time, since the stock flow's
# stage targets assume that order.
.PHONY: ci-function ci-layout ci-released ci-unit ci-compact
ci:
	$(MAKE) --no-print-directory eco-source
	$(MAKE) --no-print-directory eco-3.0-source
	$(MAKE) --no-print-directory v31-source
	$(MAKE) --no-print-directory -j 5 --output-sync=target ci-function ci-unit ci-layout ci-released ci-compact

# Function checks of release 2.1
ci-function:
	signoff run signoff/pca_21.toml --only lock,design,bench,coverage,mutants --out $(V2_BUILD)/signoff/function

# Function checks of the released configurations
ci-released:
	signoff run signoff/pca.toml --only lock,design,bench --out $(BUILD)/signoff/function
	$(MAKE) --no-print-directory -j 1 eco-source
	signoff run signoff/pca_eco.toml --only lock,design,bench --out $(ECO_BUILD)/signoff/function

# Unit benches of both RTL sets, 1.x and 2.1, and the input stage's bench on the RTL of both ECOs
ci-unit:
	$(MAKE) --no-print-directory -j 1 unit
	$(MAKE) --no-print-directory -j 1 unit-2.1
	$(MAKE) --no-print-directory -j 1 unit-front-eco
	$(MAKE) --no-print-directory -j 1 macro-gate-test

# Flow of release 2.1 through global placement, with its checks
ci-layout:
	$(MAKE) --no-print-directory -j 1 v2-latency
	$(MAKE) --no-print-directory -j 1 v2-ci-flow
	$(MAKE) --no-print-directory -j 1 v2-placed-timing
	$(MAKE) --no-print-directory -j 1 test-withdrawn-macro
	$(MAKE) --no-print-directory -j 1 v2-test-floorplan-check
	$(MAKE) --no-print-directory -j 1 v2-test-abstract-compare

# Release 3.0, the compact outline: function checks, and its flow through global placement with the
# floorplan check held to its rules. Release 3.1's lock and design checks run beside them, and its gate
# split runs on 3.0's placement, which is 3.1's, with its check and the check's fault test.
ci-compact:
	signoff run signoff/pca_30_eco.toml --only lock,design,bench --out $(V3_ECO_BUILD)/signoff/function
	signoff run signoff/pca_31.toml --only lock,design --out $(V31_BUILD)/signoff/function
	$(MAKE) --no-print-directory -j 1 v3-ci-flow
	$(MAKE) --no-print-directory -j 1 v3-test-floorplan-check
	$(MAKE) --no-print-directory -j 1 v3-test-clock-gates

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)
