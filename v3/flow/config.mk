# Flow settings for release 3.0 of pca, the compact outline
# Release 3.0 builds release 2.1's netlist and shares its hooks from the scan swap on. Only the outline,
# pins, SRAM placement and unit regions are its own.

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
# The largest 2:1 die under the slot's 4.0 mm2 on the site grid, with 2.1's pin margin of 22 sites and
# 4 rows: a core of 6,103 sites by 512 rows, 2,807.38 x 1,392.64 um. Release 2.1's synthesized cells
# and SRAMs, 2,370,303 um2, take 60.6% of it.
export DIE_AREA = 0 0 2827.62 1414.40
export CORE_AREA = 10.12 10.88 2817.50 1403.52
export FLOORPLAN_UTILIZATION = 0.606
export DIE_ASPECT_RANGE = 1.98 2.02
export FLOORPLAN_RULES = compact
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/v2/flow/scan_swap.tcl

# SRAM placement
# Two rows of five, each in its own channel at the die edge, with the logic band between them. The
# gaps between reference banks are 48 um, as the strip's 52 um less what the compact core lacks, and
# the wide gap before each statistics bank takes the rest of the core's width.
export BANK_END_HALO = 15
export BANK_GAP = 48
export BANK_MIN_GAP = 45
export RING_GAP_MIN = 200
export BANK_NORTH_CHANNEL = 60
export BANK_SOUTH_CHANNEL = 60
export BANK_BAND_STRIP = 10
export BAND_MIN_HEIGHT = 450
export MACRO_PLACE_HALO = 5 5
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/v3/flow/macro_place.tcl

# Power grid
export PDN_TCL = $(PROJECT_ROOT)/v2/flow/pdn.tcl

# Pins
# Each edge keeps release 2.1's order. The west and east pins stand in the band, clear of the rows by
# the margin, and the south pins under the ring gap.
export IO_PLACER_H = met3
export IO_PLACER_V = met2
export FOOTPRINT_TCL = $(PROJECT_ROOT)/v3/flow/pins.tcl
export PIN_ORDER_TABLE = $(PROJECT_ROOT)/v2/flow/pins.tsv
export PIN_BAND_MARGIN = 40
export PIN_GAP_MARGIN = 20

# Unit regions along the data flow
# The band is filled west to east in data-flow order: the input stage at the west pins, the front
# (reader, sample delay line, reference read data and correlator) right after it, the window bank east
# of the front, then the window result and fit, the statistics unit along both statistics banks and the
# output unit between them at the east pins. The window result and fit have no region: fenced, they
# left the repair's buffers no room near them, and the trial global routes rose from 295 tracks over
# the reserve to 5,000 and more. The front starts at the input region rather than at a quarter of the
# core's width, which left the band west of it empty and cost 1,700 tracks through the front. The ring
# logic stands in the south row's wide gap, each reference bank's port-0 registers in its channel and
# its read side along its band edge. Each region is sized from its cells' area at the utilization
# given and lets repair and clock buffers in.
export UNIT_REGIONS = input front window statistics output
export UNIT_REGION_UTILIZATION = 0.40
export UNIT_REGION_TYPE = INCLUSIVE
export UNIT_REGION_GAP = 10
export INPUT_REGION_WIDTH = 100
export FRONT_CENTRE = 0
export STATS_PIN_CHANNEL = 20
export PORT0_REGION_WIDTH = 300
export RING_REGION_CLEARANCE = 10
export GATE_ROWS = 4
export GATE_REGION_WIDTH = 16
export CHANNEL_BLOCKAGE = 1
export WRITE_BUS_BUFFER = sky130_fd_sc_hd__buf_8
export WRITE_BUS_SOUTH_SPAN = 150
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/v3/flow/regions.tcl

# Placement and scan chains
export PLACE_DENSITY = 0.45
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

# Slews of the clock tree's nets on the routed wires
export CLOCK_SLEW_SOURCE = extracted

# Rounds of the repair on the routed wires
# The first pass ended its three rounds with 66 pins at or over the slew aim, and sign-off read 16 of
# them over 0.5 ns on chains of repeaters along the south band edge.
export ROUTED_REPAIR_ROUNDS = 6

# Slew aim of the signal nets after the repair on the routed wires
# The same aim as the repair's, under sign-off's 0.5 ns, on an extraction that reads about 0.95 of it.
export SIGNAL_SLEW_AIM = 0.42
