# Functional ECO on a routed database
#
# The settings below are those of release 1.1's ECO on route-7. Release 3.0's ECO on route-3.0-f runs
# the same stages with its own settings (v3/v3.mk).

ECO_BUILD ?= $(CURDIR)/build/pca-eco
ECO_SOURCE = $(ECO_BUILD)/source
ECO_PATCH ?= $(sort $(wildcard eco/*.patch))
ECO_DESIGN ?= design.json
ECO_COPY ?= rtl tb

.PHONY: eco-source eco-synth

# Patched copy of the RTL and bench
# The build path must lie inside the project, since design.json names files from its root.
eco-source:
	@$(STAGE) $(ECO_BUILD)/stamps/source "$(ECO_PATCH) scripts/eco_source.py $(ECO_DESIGN) $(wildcard $(addsuffix /*.sv,$(ECO_COPY)) $(addsuffix /*/*.v,$(ECO_COPY)))" \
		"$(ECO_BUILD) $(ECO_COPY)" -- python3 scripts/eco_source.py --design $(ECO_DESIGN) --copy $(ECO_COPY) -- $(CURDIR) $(ECO_SOURCE) $(ECO_PATCH)

# Synthesis of the patched RTL, with the build's own settings
eco-synth: eco-source
	$(MAKE) --no-print-directory synth DESIGN_JSON=$(ECO_SOURCE)/design.json BUILD=$(ECO_BUILD)

# Layout of the ECO, on route-7's routed database
# Each stage saves a database under the ECO's build folder, and the last one writes the stock
# flow's final results as a variant of their own.
ECO_START ?= $(CURDIR)/build/pca
ECO_FLOW_RESULTS = $(ECO_BUILD)/flow/results/sky130hd/pca/eco
ECO_FLOW = $(FLOW_COMMAND) FLOW_VARIANT=eco WORK_HOME=$(ECO_BUILD)/flow
ECO_LAYOUT = $(LAYOUT_SCRIPT) -threads $(NUM_CORES)
ECO_FAST_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
ECO_RC_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
ECO_FLOW_SETTING = $(shell $(FLOW_COMMAND) print-$(1) | sed -n "s/^$(1): //p")

.PHONY: eco eco-cones eco-spares eco-route eco-gds do-eco-cones do-eco-spares do-eco-route do-eco-gds

eco: eco-gds

# Changed cones copied into the routed database
ECO_CONES_INPUTS = $(ECO_START)/final.odb $(ECO_START)/synth/pca.v $(ECO_BUILD)/synth/pca.v \
	eco/netlist.tcl eco/cones.py eco/cones.tcl $(SYNTH_SLOW_LIB) $(MACRO_LIBS)
eco-cones: gds eco-synth
	@$(STAGE) $(ECO_BUILD)/stamps/cones "$(ECO_CONES_INPUTS)" "" -- $(MAKE) --no-print-directory do-eco-cones

do-eco-cones:
	rm -rf $(ECO_BUILD)/cones
	mkdir -p $(ECO_BUILD)/cones
	env DATABASE_IN=$(ECO_START)/final.odb NETLIST=$(ECO_BUILD)/cones/start.v $(ECO_LAYOUT) eco/netlist.tcl \
		> $(ECO_BUILD)/cones/netlist.log 2>&1 || { tail -20 $(ECO_BUILD)/cones/netlist.log; exit 1; }
	python3 eco/cones.py $(ECO_START)/synth/pca.v $(ECO_BUILD)/synth/pca.v $(ECO_BUILD)/cones/start.v \
		$(ECO_BUILD)/cones/plan.tsv $(ECO_BUILD)/cones/cones.txt $(SYNTH_SLOW_LIB) $(MACRO_LIBS)
	env DATABASE_IN=$(ECO_START)/final.odb DATABASE_OUT=$(ECO_BUILD)/cones.odb PLAN=$(ECO_BUILD)/cones/plan.tsv \
		RECORD=$(ECO_BUILD)/cones/record.tsv NETS_OUT=$(ECO_BUILD)/cones/nets.txt $(ECO_LAYOUT) eco/cones.tcl \
		> $(ECO_BUILD)/cones/cones.log 2>&1 || { tail -20 $(ECO_BUILD)/cones/cones.log; exit 1; }
	grep "^eco cones" $(ECO_BUILD)/cones/cones.log

# Spare cells
# Without the spare script, the stage passes the database through with no new nets.
ECO_SPARES_SCRIPT ?= eco/spares.tcl
eco-spares: eco-cones
	@$(STAGE) $(ECO_BUILD)/stamps/spares "$(ECO_BUILD)/cones.odb $(wildcard $(ECO_SPARES_SCRIPT))" "$(ECO_SPARES_SCRIPT)" \
		-- $(MAKE) --no-print-directory do-eco-spares

do-eco-spares:
	rm -rf $(ECO_BUILD)/spares
	mkdir -p $(ECO_BUILD)/spares
	if [ -f "$(ECO_SPARES_SCRIPT)" ]; then \
		env DATABASE_IN=$(ECO_BUILD)/cones.odb DATABASE_OUT=$(ECO_BUILD)/spares.odb NETS_OUT=$(ECO_BUILD)/spares/nets.txt \
			$(ECO_LAYOUT) $(ECO_SPARES_SCRIPT) > $(ECO_BUILD)/spares/spares.log 2>&1 \
			|| { tail -20 $(ECO_BUILD)/spares/spares.log; exit 1; }; \
		tail -3 $(ECO_BUILD)/spares/spares.log; \
	else \
		echo "eco spares: no spare script, database passed through"; \
		cp $(ECO_BUILD)/cones.odb $(ECO_BUILD)/spares.odb; \
		: > $(ECO_BUILD)/spares/nets.txt; \
	fi

# Incremental routing of the changed nets, with repair where the change needs it
ECO_ROUTE_INPUTS = $(ECO_BUILD)/spares.odb $(ECO_BUILD)/cones/nets.txt $(ECO_BUILD)/spares/nets.txt $(ECO_START)/final.sdc \
	eco/route.tcl $(SCRIPT_DIR)/route_prepare.tcl
eco-route: eco-spares
	@$(STAGE) $(ECO_BUILD)/stamps/route "$(ECO_ROUTE_INPUTS)" "" -- $(MAKE) --no-print-directory do-eco-route

do-eco-route:
	rm -rf $(ECO_BUILD)/route
	mkdir -p $(ECO_BUILD)/route
	env NUM_CORES=$(NUM_CORES) FAST_LIB=$(ECO_FAST_LIB) MACRO_FAST_LIBS="$(MACRO_FAST_LIBS)" \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd RC_RULES=$(ECO_RC_RULES) SDC=$(ECO_START)/final.sdc \
		ROUTE_PREPARE=$(CURDIR)/$(SCRIPT_DIR)/route_prepare.tcl \
		DATABASE_IN=$(ECO_BUILD)/spares.odb DATABASE_OUT=$(ECO_BUILD)/route.odb REPORTS=$(ECO_BUILD)/route \
		NETS_IN="$(ECO_BUILD)/cones/nets.txt $(ECO_BUILD)/spares/nets.txt" NETS_OUT=$(ECO_BUILD)/route/nets.txt \
		$(ECO_LAYOUT) eco/route.tcl > $(ECO_BUILD)/route/route.log 2>&1 || { tail -20 $(ECO_BUILD)/route/route.log; exit 1; }
	grep "^eco route" $(ECO_BUILD)/route/route.log

# Fill, final reports, GDS and the DEF for sign-off
ECO_GDS_INPUTS = $(ECO_BUILD)/route.odb $(ECO_START)/final.sdc eco/fill.tcl $(FLOW_DIR)/config.mk $(SCRIPT_DIR)/back_end.mk
eco-gds: eco-route
	@$(STAGE) $(ECO_BUILD)/stamps/gds "$(ECO_GDS_INPUTS)" "" -- $(MAKE) --no-print-directory do-eco-gds

do-eco-gds: $(LAYER_MAP)
	rm -rf $(ECO_BUILD)/flow
	mkdir -p $(ECO_FLOW_RESULTS)
	env DATABASE_IN=$(ECO_BUILD)/route.odb DATABASE_OUT=$(ECO_FLOW_RESULTS)/6_1_fill.odb \
		FILL_CELLS="$(call ECO_FLOW_SETTING,FILL_CELLS)" FILL_CONFIG=$(call ECO_FLOW_SETTING,FILL_CONFIG) \
		$(ECO_LAYOUT) eco/fill.tcl > $(ECO_BUILD)/fill.log 2>&1 || { tail -20 $(ECO_BUILD)/fill.log; exit 1; }
	cp $(ECO_START)/final.sdc $(ECO_FLOW_RESULTS)/6_1_fill.sdc
	$(ECO_FLOW) KLAYOUT_TECH_FILE=$(LAYER_MAP) do-6_report do-gds
	cp $(ECO_FLOW_RESULTS)/6_1_fill.sdc $(ECO_FLOW_RESULTS)/6_final.sdc
	cp $(ECO_FLOW_RESULTS)/6_final.odb $(ECO_BUILD)/final.odb
	cp $(ECO_FLOW_RESULTS)/6_final.sdc $(ECO_BUILD)/final.sdc
	env DATABASE=$(ECO_BUILD)/final.odb DEF=$(ECO_BUILD)/final.def $(LAYOUT_SCRIPT) $(SCRIPT_DIR)/write_def.tcl \
		> $(ECO_BUILD)/final.def.log 2>&1
	cp $(ECO_FLOW_RESULTS)/6_final.gds $(ECO_BUILD)/final.gds

# Hand-off views and picture of the ECO's layout
.PHONY: eco-handoff eco-picture
eco-handoff: eco
	$(MAKE) --no-print-directory do-handoff BUILD=$(ECO_BUILD)

eco-picture: eco
	$(MAKE) --no-print-directory picture BUILD=$(ECO_BUILD) PICTURE_STAGE=final
