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
	SYNTH_EXTRA_DONT_USE="$(V2_DONT_USE)" OWN_CHECKS_MORE=macro-clocks

v2-%:
	$(V2_MAKE) $*

# Unit benches on the 2.1 RTL
# unit-2.0 is their name from when v2/rtl held release 2.0.
.PHONY: unit-2.1 unit-2.0
unit-2.1:
	tests/unit/run_all.sh $(CURDIR)/build/unit-2.1 "8 16" v2/rtl

unit-2.0: unit-2.1

# Macro gate test of the unit benches
# Both benches must fail on copies of the RTL whose macro clock gates lack the closing edge or the reset.
.PHONY: macro-gate-test
macro-gate-test:
	tests/unit/macro_gate_test.sh $(CURDIR)/build/macro_gate_test v2/rtl

# Answers to the surviving mutants of release 2.0, signoff/pca_100.toml, default draw and seeds 2 and 3
# Default draw: mutants 17, 107 and 106 are decided by their proofs on 2.0's RTL, and mutants 27 and 28 are caught by
# the fit unit bench's normalizer case. Seed 2: mutant 24 is decided by the window bank pair of 2.0's split sums,
# control mutant 96 by the fit's line clear under the window start rule, and mutants 4 and 30 are caught by the output
# unit's runs of the back unit bench. Seed 3: control mutant 103 is decided by the ring proofs. The window rate, window
# start and ring bound proofs show the rules that the others assume, and each observable change must give a
# counterexample. An undecided proof fails.
# v2/rtl now holds release 2.1, so the proofs and benches run on 2.0's RTL in a copy of its release tree. The copy
# is their own, so that they can run beside make signoff-2.0.
RELEASE_2_0_PROOFS = $(CURDIR)/build/release-2.0-proofs

.PHONY: mutant-proofs-2.0
mutant-proofs-2.0:
	$(call release_2_0_source,$(RELEASE_2_0_PROOFS))
	env -u MACRO_LIBS $(MAKE) --no-print-directory -C $(RELEASE_2_0_PROOFS)/source mutant-proofs-2.0 NUM_CORES=$(NUM_CORES)

# Answers to the surviving mutants of release 2.1, signoff/pca_21.toml, default draw and seeds 2 and 3
# Each survivor is a survivor of release 2.0 with the same expression text, so each takes 2.0's answer, now on 2.1's
# RTL. Default draw: mutants 17, 104 and 105 are decided by the statistics proofs, and mutants 27 and 28 are caught by
# the fit unit bench's normalizer case. Seed 2: mutant 24 is decided by the window bank pair, control mutant 97 by the
# fit's line clear under the window start rule, and mutants 4 and 30 are caught by the output unit's runs of the back
# unit bench. Seed 3: control mutant 104 is decided by the ring proofs. Each unit bench must pass on v2/rtl and fail
# on a copy with its mutant, and an undecided proof fails.
MUTANTS_2_1 = $(CURDIR)/build/mutants-2.1

.PHONY: mutant-proofs-2.1
mutant-proofs-2.1:
	tests/mutant_proofs/bench_catches.py --rtl v2/rtl --work $(MUTANTS_2_1)/benches \
		normalizer_length_bit1 normalizer_length_bit5 output_last_reset room_moved
	PROOF_SOURCE=v2 tests/mutant_proofs/run.sh $(MUTANTS_2_1)/proofs \
		window_rate window_start ring_bound data_gate_test_enable phase_select job_read_reset \
		accumulator_active_split fit_line_clear fifo_last_entry fifo_head_use observable observable_window
