# Registers kept only by the register policy
# Read after the root Makefile, whose variables and setup step it uses:
#   make -f Makefile -f tools/kept_registers.mk kept-registers BUILD=...

.PHONY: kept-registers do-kept-registers

# Run in a new make, which reads the SRAM views that the setup step wrote
kept-registers: setup
	$(MAKE) --no-print-directory -f Makefile -f tools/kept_registers.mk do-kept-registers

do-kept-registers:
	mkdir -p $(KEPT_REGISTERS)/keep $(KEPT_REGISTERS)/free
# Synthesize under each policy
	$(call KEPT_REGISTERS_SYNTH,keep) > $(KEPT_REGISTERS)/keep/synth.log 2>&1 \
		|| { tail -20 $(KEPT_REGISTERS)/keep/synth.log; exit 1; }
	$(call KEPT_REGISTERS_SYNTH,free) > $(KEPT_REGISTERS)/free/synth.log 2>&1 \
		|| { tail -20 $(KEPT_REGISTERS)/free/synth.log; exit 1; }
	grep -H "cells$$" $(KEPT_REGISTERS)/keep/cells.rpt $(KEPT_REGISTERS)/free/cells.rpt
# List the bits that only the policy keeps
	$(KEPT_REGISTERS_LIST) > $(KEPT_REGISTERS)/list.txt
	cat $(KEPT_REGISTERS)/list.txt
