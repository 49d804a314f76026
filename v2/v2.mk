# Release 2.1, the 100 MHz grade
#
# The 100 MHz grade has its own RTL (v2/rtl), design description (v2/design.json) and layout scripts
# (v2/flow), which hold release 2.1, and builds in build/pca-2.1. Each target v2-NAME runs the root
# Makefile's target NAME on them, with the sample clock at 10 ns in every constraint that the build reads.

V2_BUILD ?= $(CURDIR)/build/pca-2.1
V2_PERIOD_NS = 10.0

# Full adders out of the carry chains
# The kit's full adder takes 0.8 to 1.2 ns a bit at ss, so a chain of them costs most of the period.
# Barred, synthesis builds each sum from the carry networks that it picks for the clock.
V2_DONT_USE = sky130_fd_sc_hd__fa_1 sky130_fd_sc_hd__fa_2 sky130_fd_sc_hd__fa_4 \
	sky130_fd_sc_hd__ha_1 sky130_fd_sc_hd__ha_2 sky130_fd_sc_hd__ha_4
V2_MAKE = $(MAKE) --no-print-directory BUILD=$(V2_BUILD) DESIGN_JSON=v2/design.json FLOW_DIR=v2/flow \
	SAMPLE_PERIOD_NS=$(V2_PERIOD_NS) RTL_DIR=$(CURDIR)/v2/rtl SIGNOFF_CONFIG=signoff/pca_21.toml \
	SYNTH_EXTRA_DONT_USE="$(V2_DONT_USE)"

v2-%:
	$(V2_MAKE) $*

# Unit benches on the 2.0 RTL
.PHONY: unit-2.0
unit-2.0:
	tests/unit/run_all.sh $(CURDIR)/build/unit-2.0 "8 16" v2/rtl

# Answers to the surviving mutants of release 2.0, signoff/pca_100.toml, default draw and seeds 2 and 3
# Default draw: mutants 17, 107 and 106 are decided by their proofs on 2.0's RTL, and mutants 27 and 28 are caught by
# the fit unit bench's normalizer case. Seed 2: mutant 24 is decided by the window bank pair of 2.0's split sums,
# control mutant 96 by the fit's line clear under the window start rule, and mutants 4 and 30 are caught by the output
# unit's runs of the back unit bench. Seed 3: control mutant 103 is decided by the ring proofs. The window rate, window
# start and ring bound proofs show the rules that the others assume, and each observable change must give a
# counterexample. An undecided proof fails.
MUTANTS_2_0 = $(CURDIR)/build/mutants-2.0

.PHONY: mutant-proofs-2.0
mutant-proofs-2.0:
	PROOF_SOURCE=v2 tests/mutant_proofs/run.sh $(MUTANTS_2_0)/proofs \
		window_rate window_start ring_bound data_gate_test_enable phase_select job_read_reset \
		accumulator_active_split fit_line_clear fifo_last_entry fifo_head_use observable observable_window
	RTL_DIR=$(CURDIR)/v2/rtl WORK=$(MUTANTS_2_0)/freq_fit sh tests/unit/freq_fit/run.sh "" 30 normalizer
	RTL_DIR=$(CURDIR)/v2/rtl WORK=$(MUTANTS_2_0)/back sh tests/unit/back/run.sh
