# Release 3.1, the planned clock tree of the compact outline
#
# Release 3.1 builds release 2.1's RTL (v2/rtl) with release 3.0's outline, floorplan and placement,
# and its own clock stage (v31/flow), in build/pca-3.1. Each target v31-NAME runs the root Makefile's
# target NAME on it.

V31_BUILD ?= $(CURDIR)/build/pca-3.1
V31_MAKE = $(MAKE) --no-print-directory BUILD=$(V31_BUILD) DESIGN_JSON=v31/design.json FLOW_DIR=v31/flow \
	SAMPLE_PERIOD_NS=$(V2_PERIOD_NS) RTL_DIR=$(CURDIR)/v2/rtl SIGNOFF_CONFIG=signoff/pca_31.toml \
	SYNTH_EXTRA_DONT_USE="$(V2_DONT_USE)" OWN_CHECKS_MORE="macro-clocks gate-copies"

v31-%:
	$(V31_MAKE) $*

# Whole sign-off of release 3.1
# It builds route-3.0-f, whose outline and pins the frozen check holds 3.1 to, and checks it against its
# digests, builds 3.1 to GDS and signs it off. The gate split comes after placement, so the routed
# netlist is proved equal to the RTL in two steps, the placed netlist against the RTL and the routed
# netlist against the placed one, register by register, with the second proof's test on faulty copies,
# before the own checks of that netlist.
.PHONY: signoff-3.1
signoff-3.1:
	$(MAKE) --no-print-directory check-route-3.0
	$(MAKE) --no-print-directory v31-gds
	signoff run signoff/pca_31.toml $(SIGNOFF_FLAGS) --out $(V31_BUILD)/signoff/full
	$(MAKE) --no-print-directory v31-equivalence
	$(MAKE) --no-print-directory v31-test-equivalence-split
	$(MAKE) --no-print-directory v31-own-checks

# Closure of release 3.1 on its routed database
# Each round fills the metal of the last round's database, extracts it at the maximum and minimum RC
# corners with the kit's rules, as sign-off does, and mends the misses that it reads (v31/flow/closure.tcl).
# A last pass reads the figures of the final round without changing it. The extraction runs in OpenROAD
# from the DEF, as for the hand-off views. The flow's stages.mk gives the rounds and aims.
CLOSURE = $(BUILD)/closure
CLOSURE_INPUTS = $(BUILD)/route.def $(BUILD)/route.sdc $(FLOW_DIR)/config.mk $(FLOW_DIR)/stages.mk v31/flow/closure.tcl \
	v31/flow/closure_fill.tcl v2/flow/handoff.tcl v2/flow/route_prepare.tcl tools/closure_repair.tcl
CLOSURE_SETTING = $(shell $(FLOW_COMMAND) print-$(1) | sed -n "s/^$(1): //p")
CLOSURE_LAYOUT = env NUM_CORES=$(NUM_CORES) PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd SDC=$(BUILD)/route.sdc \
	FAST_LIB=$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib \
	MACRO_FAST_LIBS="$(MACRO_FAST_LIBS)" $(CLOSURE_AIMS) $(LAYOUT_SCRIPT) -threads $(NUM_CORES)
CLOSURE_EXTRACTION = env PROJECT_ROOT=$(CURDIR) HANDOFF_STEP=parasitics KIT_TECH_LEF=$(KIT_CELLS)/techlef/sky130_fd_sc_hd__nom.tlef \
	LEFS="$(PLATFORM_LEF)/sky130_fd_sc_hd.tlef $(PLATFORM_LEF)/sky130_fd_sc_hd_merged.lef $(MACRO_LEFS)"

.PHONY: closure do-closure
closure: route
	@$(STAGE) $(STAMPS)/closure "$(CLOSURE_INPUTS)" "$(CLOSURE_ROUNDS) $(CLOSURE_AIMS)" -- $(MAKE) --no-print-directory do-closure

do-closure:
	rm -rf $(CLOSURE)
	mkdir -p $(CLOSURE)
	cp $(BUILD)/route.odb $(CLOSURE)/round_0.odb
	fill_cells="$(call CLOSURE_SETTING,FILL_CELLS)"; fill_config="$(call CLOSURE_SETTING,FILL_CONFIG)"; \
	dont_use="$(call CLOSURE_SETTING,DONT_USE_CELLS)"; \
	for round in $$(seq 1 $$(( $(CLOSURE_ROUNDS) + 1 ))); do \
		previous=$$((round - 1)); folder=$(CLOSURE)/round_$$round; mkdir -p $$folder; \
		env DATABASE_IN=$(CLOSURE)/round_$$previous.odb DEF=$$folder/filled.def FILL_CONFIG=$$fill_config \
			$(LAYOUT_SCRIPT) -threads $(NUM_CORES) v31/flow/closure_fill.tcl > $$folder/fill.log 2>&1 \
			|| { tail -20 $$folder/fill.log; exit 1; }; \
		pids=""; \
		for rc in max min; do \
			$(CLOSURE_EXTRACTION) HANDOFF=$$folder RC_CORNER=rc$$rc RC_RULES=$(KIT_RULES).$$rc.calibre DEF=$$folder/filled.def \
				openroad -no_splash -exit -threads 1 v2/flow/handoff.tcl > $$folder/rc$$rc.log 2>&1 & pids="$$pids $$!"; \
		done; \
		for pid in $$pids; do wait $$pid || { tail -n 20 $$folder/rc*.log; exit 1; }; done; \
		for rc in max min; do test -s $$folder/pca_rc$$rc.spef || { echo "closure: no parasitics at rc$$rc"; exit 1; }; done; \
		report_only=$$(( round > $(CLOSURE_ROUNDS) )); \
		env ROUND=$$round DATABASE_IN=$(CLOSURE)/round_$$previous.odb DATABASE_OUT=$(CLOSURE)/round_$$round.odb \
			SPEF_SLOW=$$folder/pca_rcmax.spef SPEF_FAST=$$folder/pca_rcmin.spef REPORTS=$$folder \
			CLOSURE_REPORT_ONLY=$$report_only FILL_CELLS="$$fill_cells" DONT_USE_CELLS="$$dont_use" \
			$(CLOSURE_LAYOUT) v31/flow/closure.tcl > $$folder/closure.log 2>&1 || { tail -20 $$folder/closure.log; exit 1; }; \
		grep "^closure round" $$folder/closure.log; \
		rm -f $$folder/filled.def; \
	done
	cp $(CLOSURE)/round_$(CLOSURE_ROUNDS).odb $(BUILD)/closure.odb
	cp $(BUILD)/route.sdc $(BUILD)/closure.sdc
	env DATABASE=$(BUILD)/closure.odb DEF=$(BUILD)/closure.def $(LAYOUT_SCRIPT) $(SCRIPT_DIR)/write_def.tcl > $(BUILD)/closure.def.log 2>&1
