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

# ECO of release 3.0 on route-3.0-f
# Release 3.0's RTL and layout scripts stay as they built route-3.0-f. The patch eco/v3/pca_eco.patch
# mends a copy of the RTL in build/pca-3.0-eco/source, and the ECO stages of eco/eco.mk copy the changed
# cones into route-3.0-f's routed database and route their nets. The layout has its spare cells from the
# clock tree stage, so the ECO adds none. Each target eco-3.0-NAME runs the ECO's target eco-NAME.
V3_ECO_BUILD = $(CURDIR)/build/pca-3.0-eco
V3_STITCH_LOG = $(V3_BUILD)/flow/logs/sky130hd/pca/base/3_1_place_gp_skip_io.log
V3_ECO_MAKE = $(V3_MAKE) ECO_BUILD=$(V3_ECO_BUILD) ECO_START=$(V3_BUILD) ECO_PATCH=eco/v3/pca_eco.patch \
	ECO_DESIGN=v3/design.json ECO_COPY="v2/rtl tb" ECO_SPARES_SCRIPT=

.PHONY: eco-3.0
eco-3.0:
	$(V3_ECO_MAKE) eco

eco-3.0-%:
	$(V3_ECO_MAKE) eco-$*

# Own checks of the ECO's layout
.PHONY: eco-3.0-own-checks
eco-3.0-own-checks:
	$(V3_ECO_MAKE) own-checks BUILD=$(V3_ECO_BUILD) STITCH_LOG=$(V3_STITCH_LOG)
