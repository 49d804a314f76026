# Release 3.0, the compact outline
#
# Release 3.0 builds release 2.1's RTL (v2/rtl) and design description at 10 ns into a 2:1 die of at
# most 4.0 mm2, with its own outline, pins, SRAM placement and unit regions (v3/flow), in
# build/pca-3.0. Each target v3-NAME runs the root Makefile's target NAME on it.

V3_BUILD ?= $(CURDIR)/build/pca-3.0
V3_MAKE = $(MAKE) --no-print-directory BUILD=$(V3_BUILD) DESIGN_JSON=v3/design.json FLOW_DIR=v3/flow \
	SAMPLE_PERIOD_NS=$(V2_PERIOD_NS) RTL_DIR=$(CURDIR)/v2/rtl SIGNOFF_CONFIG=signoff/pca_30.toml \
	SYNTH_EXTRA_DONT_USE="$(V2_DONT_USE)" OWN_CHECKS_MORE=macro-clocks

v3-%:
	$(V3_MAKE) $*
