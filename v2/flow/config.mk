# Flow settings for release 2.1 of pca, the 100 MHz grade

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
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/v2/flow/scan_swap.tcl

# SRAM placement
export BANK_END_HALO = 15
export BANK_MIN_GAP = 30
# The channel carries the write bus and the port-0 registers' wiring along the row, and the strip
# under the row keeps cells away from the read ports' south pins.
export BANK_NORTH_CHANNEL = 60
export BANK_SOUTH_STRIP = 10
export STATS_LIFT = 20
export MACRO_PLACE_HALO = 5 5
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/v2/flow/macro_place.tcl

# Power grid
export PDN_TCL = $(PROJECT_ROOT)/v2/flow/pdn.tcl

# Pins
export IO_PLACER_H = met3
export IO_PLACER_V = met2
export FOOTPRINT_TCL = $(PROJECT_ROOT)/v2/flow/pins.tcl
export PIN_TABLE = $(PROJECT_ROOT)/v2/flow/pins.tsv

# Ring region and its crossing of the bank row
# A fence at the south edge under reference bank 3, at the centre of the bank row, so that the ring's
# accesses reach either end bank in about 2 mm. The write bus crosses the bank row through repeaters
# in the channel above the gaps on either side of that bank.
export RING_REGION_SIZE = 560 160
export RING_REGION_BANK = 3
export RING_REGION_CLEARANCE = 40
export WRITE_BUS_BUFFER = sky130_fd_sc_hd__buf_8

# Unit regions along the data flow
# The input stage stands at the west pins, the sample delay line, the reference read data and the
# correlator under the centre of the bank row, the output unit at the east pins, and each bank's
# port-0 registers and the read-back word above the row. Each region is sized from its cells' area
# at the utilization given and lets repair and clock buffers in. A strip under the row stays free for
# the banks' own logic. The window bank, result, fit and statistics are left to the placer: with
# regions of their own, global routing overflowed by thousands of tracks at the region edges.
export UNIT_REGIONS = input front output port0 readback
export UNIT_REGION_UTILIZATION = 0.35
export UNIT_REGION_TYPE = INCLUSIVE
export PORT0_REGION_WIDTH = 300
export STATS_PIN_CHANNEL = 60
export READBACK_BANK = 2
export UNIT_REGION_GAP = 10
export BANK_PORT_STRIP = 40
export FRONT_REGION_WIDTH = 900
export INPUT_REGION_WIDTH = 100
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/v2/flow/regions.tcl

# Placement and scan chains
# The routed cells and taps fill 24% of the band south of the bank row, so a density of 0.30 spreads
# them over about 80% of it, as the specification derives.
export PLACE_DENSITY = 0.30
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/v2/flow/scan_stitch.tcl

# Routing layers
# Signals stay on met1 to met4, and met5 carries only the supply straps.
export MIN_ROUTING_LAYER = met1
export MIN_CLK_ROUTING_LAYER = met3
export MAX_ROUTING_LAYER = met4

# Save every stage
export WRITE_ODB_AND_SDC_EACH_STAGE = 1

# Clock tree, routing and finishing
include $(PROJECT_ROOT)/v2/flow/back_end.mk
