# ECO of release 1.1 on route-7

ECO_BUILD ?= $(CURDIR)/build/pca-eco
ECO_SOURCE = $(ECO_BUILD)/source
ECO_PATCH = $(sort $(wildcard eco/*.patch))

.PHONY: eco-source eco-synth

# Patched copy of the RTL and bench
# The build path must lie inside the project, since design.json names files from its root.
eco-source:
	@$(STAGE) $(ECO_BUILD)/stamps/source "$(ECO_PATCH) scripts/eco_source.py design.json $(wildcard rtl/*.sv) $(wildcard tb/*.sv tb/*/*.v)" \
		"$(ECO_BUILD)" -- python3 scripts/eco_source.py $(CURDIR) $(ECO_SOURCE) $(ECO_PATCH)

# Synthesis of the patched RTL, with the build's own settings
eco-synth: eco-source
	$(MAKE) --no-print-directory synth DESIGN_JSON=$(ECO_SOURCE)/design.json BUILD=$(ECO_BUILD)
