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
# digests, builds 3.1 to GDS and signs it off. The gate split comes after synthesis, so the routed
# netlist is proved equal to the RTL on its own, before the own checks of that netlist.
.PHONY: signoff-3.1
signoff-3.1:
	$(MAKE) --no-print-directory check-route-3.0
	$(MAKE) --no-print-directory v31-gds
	signoff run signoff/pca_31.toml $(SIGNOFF_FLAGS) --out $(V31_BUILD)/signoff/full
	$(MAKE) --no-print-directory v31-equivalence-final
	$(MAKE) --no-print-directory v31-own-checks
