# Release 3.1, the planned clock tree of the compact outline
#
# Release 3.1 builds release 3.0's RTL, which is release 2.1's (v2/rtl) with 3.0's ECO patch
# (eco/v3/pca_eco.patch), with release 3.0's outline, floorplan and placement, and its own clock stage
# (v31/flow), in build/pca-3.1. The patched copy of the RTL and bench lies in build/pca-3.1/source, which
# the ECO's source step writes. Each target v31-NAME writes that copy and runs the root Makefile's target
# NAME on it.

V31_BUILD ?= $(CURDIR)/build/pca-3.1
V31_SOURCE = $(V31_BUILD)/source
V31_MAKE = $(MAKE) --no-print-directory BUILD=$(V31_BUILD) DESIGN_JSON=$(V31_SOURCE)/design.json FLOW_DIR=v31/flow \
	SAMPLE_PERIOD_NS=$(V2_PERIOD_NS) RTL_DIR=$(V31_SOURCE)/v2/rtl SIGNOFF_CONFIG=signoff/pca_31.toml \
	SYNTH_EXTRA_DONT_USE="$(V2_DONT_USE)" OWN_CHECKS_MORE="macro-clocks gate-copies"

.PHONY: v31-source
v31-source:
	$(V3_MAKE) ECO_BUILD=$(V31_BUILD) ECO_PATCH=eco/v3/pca_eco.patch ECO_DESIGN=v31/design.json ECO_COPY="v2/rtl tb" eco-source

v31-%: v31-source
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
# The closure stage applies the change list CLOSURE_CHANGES, where one is given, to the route stage's
# database and routes the changed nets in one pass (v31/flow/closure_apply.tcl). Rounds then mend what
# the one pass leaves, up to CLOSURE_ROUNDS, as below, and a last pass reads the figures. make
# v31-closure-rounds writes the list from the route stage's database alone: its rounds
# each fill the metal of the last round's database, extract it at the maximum and minimum RC corners with
# the kit's rules, as sign-off does, and mend the misses that they read (v31/flow/closure.tcl), until a
# round finds nothing to change or after CLOSURE_ROUNDS; the list is then the difference between the
# route stage's database and the last round's. The extraction runs in OpenROAD from the DEF, as for the
# hand-off views. The flow's stages.mk gives the rounds and aims.
# The list v31/flow/closure_changes.tsv names the cells of the netlist that release 2.1's RTL gave, and
# applies to route.odb of commit 2f8836e alone. The RTL of 3.0's ECO is synthesized with other cell names,
# so the stage takes no list until the rounds write one for it.
CLOSURE = $(BUILD)/closure
CLOSURE_CHANGES ?=
CLOSURE_LIST = $(if $(CLOSURE_CHANGES),$(CLOSURE_CHANGES),$(CLOSURE_ROUNDS_FOLDER)/changes.tsv)
CLOSURE_INPUTS = $(BUILD)/route.def $(BUILD)/route.sdc $(FLOW_DIR)/config.mk $(FLOW_DIR)/stages.mk $(CLOSURE_CHANGES) \
	v31/flow/closure_apply.tcl v31/flow/closure_route.tcl v31/flow/closure.tcl v31/flow/closure_fill.tcl \
	v31/flow/closure_round.sh v2/flow/handoff.tcl v2/flow/route_prepare.tcl tools/closure_repair.tcl
CLOSURE_SETTING = $(shell $(FLOW_COMMAND) print-$(1) | sed -n "s/^$(1): //p")
CLOSURE_ENVIRONMENT = env NUM_CORES=$(NUM_CORES) PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd SDC=$(BUILD)/route.sdc \
	FAST_LIB=$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib \
	MACRO_FAST_LIBS="$(MACRO_FAST_LIBS)" $(CLOSURE_AIMS) PROJECT_ROOT=$(CURDIR) KIT_RULES=$(KIT_RULES) \
	KIT_TECH_LEF=$(KIT_CELLS)/techlef/sky130_fd_sc_hd__nom.tlef \
	LEFS="$(PLATFORM_LEF)/sky130_fd_sc_hd.tlef $(PLATFORM_LEF)/sky130_fd_sc_hd_merged.lef $(MACRO_LEFS)" \
	LAYOUT="$(LAYOUT_SCRIPT) -threads $(NUM_CORES)" FILL_CELLS="$(call CLOSURE_SETTING,FILL_CELLS)" \
	FILL_CONFIG="$(call CLOSURE_SETTING,FILL_CONFIG)" DONT_USE_CELLS="$(call CLOSURE_SETTING,DONT_USE_CELLS)"

.PHONY: closure do-closure closure-rounds
closure: route
	@$(STAGE) $(STAMPS)/closure "$(CLOSURE_INPUTS)" "$(CLOSURE_AIMS)" -- $(MAKE) --no-print-directory do-closure

do-closure:
	rm -rf $(CLOSURE)
	mkdir -p $(CLOSURE)/apply
	if [ -n "$(CLOSURE_CHANGES)" ]; then \
		$(CLOSURE_ENVIRONMENT) DATABASE_IN=$(BUILD)/route.odb DATABASE_OUT=$(CLOSURE)/applied.odb CHANGES=$(CLOSURE_CHANGES) \
			REPORTS=$(CLOSURE)/apply $(LAYOUT_SCRIPT) -threads $(NUM_CORES) v31/flow/closure_apply.tcl > $(CLOSURE)/apply/apply.log 2>&1 \
			|| { tail -20 $(CLOSURE)/apply/apply.log; exit 1; }; \
		grep -a "^closure" $(CLOSURE)/apply/apply.log; \
		cp $(CLOSURE)/applied.odb $(CLOSURE)/round_0.odb; \
	else \
		echo "closure: no change list, rounds start from the route stage's database"; \
		cp $(BUILD)/route.odb $(CLOSURE)/round_0.odb; \
	fi
	final=0; \
	for round in $$(seq 1 $$(( $(CLOSURE_ROUNDS) + 1 ))); do \
		previous=$$((round - 1)); report_only=$$(( round > $(CLOSURE_ROUNDS) )); \
		$(CLOSURE_ENVIRONMENT) v31/flow/closure_round.sh $$round $(CLOSURE)/round_$$previous.odb $(CLOSURE)/round_$$round.odb \
			$(CLOSURE)/round_$$round $$report_only || exit 1; \
		final=$$previous; \
		if [ $$report_only = 1 ] || grep -a -q "^closure round $$round: nothing to change" $(CLOSURE)/round_$$round/closure.log; then break; fi; \
	done; \
	echo "closure: final database of round $$final"; \
	cp $(CLOSURE)/round_$$final.odb $(BUILD)/closure.odb
	cp $(BUILD)/route.sdc $(BUILD)/closure.sdc
	env DATABASE=$(BUILD)/closure.odb DEF=$(BUILD)/closure.def $(LAYOUT_SCRIPT) $(SCRIPT_DIR)/write_def.tcl > $(BUILD)/closure.def.log 2>&1

# Change list of the closure, from rounds on the route stage's database
CLOSURE_ROUNDS_FOLDER = $(BUILD)/closure-rounds
closure-rounds: route
	rm -rf $(CLOSURE_ROUNDS_FOLDER)
	mkdir -p $(CLOSURE_ROUNDS_FOLDER)
	cp $(BUILD)/route.odb $(CLOSURE_ROUNDS_FOLDER)/round_0.odb
	final=0; \
	for round in $$(seq 1 $$(( $(CLOSURE_ROUNDS) + 1 ))); do \
		previous=$$((round - 1)); report_only=$$(( round > $(CLOSURE_ROUNDS) )); \
		$(CLOSURE_ENVIRONMENT) v31/flow/closure_round.sh $$round $(CLOSURE_ROUNDS_FOLDER)/round_$$previous.odb \
			$(CLOSURE_ROUNDS_FOLDER)/round_$$round.odb $(CLOSURE_ROUNDS_FOLDER)/round_$$round $$report_only || exit 1; \
		final=$$previous; \
		if [ $$report_only = 1 ] || grep -a -q "^closure round $$round: nothing to change" \
			$(CLOSURE_ROUNDS_FOLDER)/round_$$round/closure.log; then break; fi; \
	done; \
	echo "closure rounds: final database of round $$final"; \
	for side in 0:before $$final:after; do \
		env DATABASE=$(CLOSURE_ROUNDS_FOLDER)/round_$${side%%:*}.odb DUMP=$(CLOSURE_ROUNDS_FOLDER)/$${side##*:}.tsv \
			$(LAYOUT_SCRIPT) v31/flow/closure_dump.tcl > $(CLOSURE_ROUNDS_FOLDER)/$${side##*:}.log 2>&1 || exit 1; \
	done
	python3 v31/flow/closure_changes.py $(CLOSURE_ROUNDS_FOLDER)/before.tsv $(CLOSURE_ROUNDS_FOLDER)/after.tsv $(CLOSURE_LIST)
