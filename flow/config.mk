# Flow settings for pca

# Design
export PLATFORM = sky130hd
export DESIGN_NAME = pca
export DESIGN_NICKNAME = pca
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/pca_flow.sdc

# SRAM views made by the setup step
include $(PCA_BUILD)/macros/macros.mk
export SRAM_MASTER = sky130_sram_1kbyte_1rw1r_32x256_8
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export ADDITIONAL_GDS = $(MACRO_GDS)

# Corners
# Both corners carry the SRAM's typical view, its only one.
KIT_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(MACRO_LIBS)
export FAST_LIB_FILES = $(KIT_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(MACRO_FAST_LIBS)

# Outline
# Fixed at RTL freeze from the frozen netlist, as the specification derives it: a core of 9,207 sites
# by 439 rows at 45.9% and a die of 3.5:1 with a pin margin of 22 sites and 4 rows.
export DIE_AREA = 0 0 4255.46 1215.84
export CORE_AREA = 10.12 10.88 4245.34 1204.96
export FLOORPLAN_UTILIZATION = 0.46
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl

# SRAM placement
export BANK_END_HALO = 15
export BANK_MIN_GAP = 30
export BANK_NORTH_CHANNEL = 45
export STATS_LIFT = 20
export MACRO_PLACE_HALO = 5 5
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/macro_place.tcl

# Power grid
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl

# Pins
export IO_PLACER_H = met3
export IO_PLACER_V = met2
export PRE_IO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/io_pins.tcl

# Placement and scan chains
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl

# Routing layers
# Signals stay on met1 to met4, and met5 carries only the supply straps.
export MIN_ROUTING_LAYER = met1
export MIN_CLK_ROUTING_LAYER = met3
export MAX_ROUTING_LAYER = met4

# Save every stage
export WRITE_ODB_AND_SDC_EACH_STAGE = 1

# Clock tree, routing and finishing
include $(PROJECT_ROOT)/flow/back_end.mk
