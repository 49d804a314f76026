# Tool command lines

SYNTHESIS_EXE ?= gatesyn
LAYOUT_EXE ?= /usr/local/bin/laypnr
EQUIVALENCE_EXE ?= eqcheck

# Synthesis
SYNTH_SLOW_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SYNTH_DONT_USE = $(shell $(FLOW_COMMAND) print-DONT_USE_CELLS | sed -n "s/^DONT_USE_CELLS: //p") $(SYNTH_EXTRA_DONT_USE)
SYNTH_ENVIRONMENT = env SYNTH_TOP=pca SYNTH_THREADS=$(NUM_CORES) \
	SYNTH_SLOW_LIB=$(SYNTH_SLOW_LIB) SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	SYNTH_TECH_LEF=$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	SYNTH_CELL_LEF=$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	SYNTH_MACRO_LEFS="$(MACRO_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_CLOCK_GATE=sky130_fd_sc_hd__sdlclkp_1 ACC_COUNT=$(ACC_COUNT) SYNTH_RTL="$(RTL_FILES)" \
	SYNTH_SDC_DIR=/opt/signoff SYNTH_SDC=$(CURDIR)/constraints/pca_func.sdc
SYNTH_COMMAND = $(SYNTH_ENVIRONMENT) SYNTH_OUTPUT=$(BUILD)/synth $(SYNTHESIS_EXE) $(CURDIR)/tools/synth.tcl

# Registers kept only by the register policy
# The synthesis script runs once under each policy, given as the argument, and the list compares the records.
KEPT_REGISTERS = $(BUILD)/kept_registers
KEPT_REGISTERS_SYNTH = $(SYNTH_ENVIRONMENT) SYNTH_OUTPUT=$(KEPT_REGISTERS)/$(1) \
	$(SYNTHESIS_EXE) $(CURDIR)/tools/kept_registers.tcl $(1)
KEPT_REGISTERS_LIST = python3 $(CURDIR)/tools/kept_registers.py $(KEPT_REGISTERS)/keep/registers.tsv \
	$(KEPT_REGISTERS)/free/registers.tsv

# Layout flow
# The stock flow runs on the layout tool and takes the synthesized netlist as it stands.
FLOW_COMMAND = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(FLOW_DIR)/config.mk PROJECT_ROOT=$(CURDIR) PCA_BUILD=$(BUILD) \
	WORK_HOME=$(BUILD)/flow OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(NUM_CORES) \
	SYNTH_NETLIST_FILES=$(BUILD)/synth/pca.v
FLOW_RESULTS = $(BUILD)/flow/results/sky130hd/pca/base

# Layout scripts of the project
# They read the libraries from SLOW_LIB and MACRO_LIBS in the environment.
LAYOUT_SCRIPT = env PROJECT_ROOT=$(CURDIR) PCA_BUILD=$(BUILD) SLOW_LIB=$(SYNTH_SLOW_LIB) \
	$(LAYOUT_EXE) -no_splash -exit

# Equivalence of the placed netlist with the source
EQUIV_FOLDER ?= $(BUILD)/equivalence
EQUIV_JOB ?= tools/equivalence/job.yaml
EQUIV_ROUTED_JOB = tools/equivalence/job_routed.yaml
EQUIV_NETLIST_SCRIPT = tools/equivalence/netlist.tcl
EQUIV_REFERENCE = $(SYNTHESIS_EXE) ref --top pca --lib $(SYNTH_SLOW_LIB) $(foreach lib,$(MACRO_LIBS),--lib $(lib)) \
	-G ACC_COUNT=$(ACC_COUNT) --remove-port scan_out -o $(EQUIV_FOLDER)/in/reference.v $(RTL_FILES)
EQUIV_LIBERTY = $(subst $(space),$(comma) ,$(foreach lib,$(SYNTH_SLOW_LIB) $(MACRO_LIBS),'$(lib)'))
EQUIV_COMMAND = cd $$(readlink -f $(EQUIV_FOLDER)) && $(EQUIVALENCE_EXE) --config job.yaml

# Equivalence of the routed netlist with the placed one, register by register
# Release 3.1 splits the clock gates after placement. The placed netlist, proved equal to the source by
# the job above, is the reference, so that each copy of a gate pairs with its original.
EQUIV_SPLIT_JOB = tools/equivalence/job_placed_routed.yaml
EQUIV_SPLIT_BAD_INPUTS = python3 tools/equivalence/split_bad_inputs.py

comma = ,
space = $(empty) $(empty)

# Versions for the record
TOOL_VERSIONS = $(SYNTHESIS_EXE) --version; $(LAYOUT_EXE) -version; $(EQUIVALENCE_EXE) --version; $(SIMULATOR) --version

# Simulation of the final netlist
# The simulator runs in four states from X, with the kit's functional cell models and no delays.
SIMULATOR ?= poppy
CELL_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
NETLIST_SIMULATION = $(SIMULATOR) sim --build-threads 4 --threads 1 -DFUNCTIONAL -DUNIT_DELAY= -nospecify \
	$(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v $(CURDIR)/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
