# Release 2.0, the 100 MHz grade
#
# Release 2.0 has its own RTL (v2/rtl), design description (v2/design.json) and layout scripts
# (v2/flow), and builds in build/pca-2.0. Each target v2-NAME runs the root Makefile's target NAME
# on them, with the sample clock at 10 ns in every constraint that the build reads.

V2_BUILD ?= $(CURDIR)/build/pca-2.0
V2_PERIOD_NS = 10.0
V2_MAKE = $(MAKE) --no-print-directory BUILD=$(V2_BUILD) DESIGN_JSON=v2/design.json FLOW_DIR=v2/flow \
	SAMPLE_PERIOD_NS=$(V2_PERIOD_NS) RTL_DIR=$(CURDIR)/v2/rtl

v2-%:
	$(V2_MAKE) $*

# Unit benches on the 2.0 RTL
.PHONY: unit-2.0
unit-2.0:
	tests/unit/run_all.sh $(CURDIR)/build/unit-2.0 "8 16" v2/rtl

# Placed timing by class
# The placed DEF is timed at the slow corner in the functional mode, with OCV and uncertainty, on
# wires estimated from the placement and ideal clocks, and its failing endpoints are sorted by class.
V2_PLACED = $(V2_BUILD)/placed_timing
V2_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	$(V2_BUILD)/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef
.PHONY: v2-placed-timing
v2-placed-timing:
	mkdir -p $(V2_PLACED)
	env LEFS="$(V2_LEFS)" LIBERTY="$(SYNTH_SLOW_LIB) $(V2_BUILD)/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lib" \
		DEF=$(V2_BUILD)/place.def RC_SCRIPT=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl \
		SDC=constraints/pca_func.sdc SAMPLE_PERIOD_NS=$(V2_PERIOD_NS) PATHS=$(V2_PLACED)/func_ss.json \
		openroad -no_splash -exit -threads 4 scripts/placed_paths.tcl > $(V2_PLACED)/paths.log 2>&1 \
		|| { tail -20 $(V2_PLACED)/paths.log; exit 1; }
	grep "^worst slack\|^tns\|placed paths" $(V2_PLACED)/paths.log
	python3 scripts/period_classes.py $(V2_PLACED)/func_ss.json $(V2_PLACED)/func_ss_classes.json
