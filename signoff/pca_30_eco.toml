# Sign-off configuration of release 3.0, the compact outline, after its ECO

include = "signoff/pca_30.limits.toml"
design = "build/pca-3.0-eco/source/design.json"

# Layout under sign-off
# Route-3.0-f with the ECO's cones (make eco-3.0). The patched RTL and bench lie in the ECO's source
# folder, which make eco-3.0-source writes.
[vars]
build = "build/pca-3.0-eco"

[files]
synth = "$build/synth/pca.v"
def = "$build/final.def"
gds = "$build/final.gds"

# Start of the ECO: route-3.0-f's routed layout, as make v3-gds rebuilds it
[frozen]
start = "build/pca-3.0/final.def"
keep = ["pins", "pin_order", "outline", "placement"]
except = [
  "_035821_", "_035820_", "_057528_", "_036048_", "rebuffer35999", "_039208_", "_039207_", "_039206_",
  "_039205_", "_039204_", "_039203_", "_039212_", "_039210_", "rebuffer27905", "_039209_", "_057527_",
  "_056057_", "rebuffer15593", "_056056_", "_056055_", "rebuffer15592", "_056054_", "rebuffer15591", "_056052_",
  "_056051_", "rebuffer14684", "rebuffer28473", "_056050_", "_056049_", "rebuffer23329", "_056048_", "_039202_",
  "_056047_", "rebuffer13516", "_056046_", "remap30439", "rebuffer13515", "_056044_", "_056041_", "_056038_",
  "_056043_", "rebuffer14141", "_056039_", "_051536_", "_056074_", "_035866_", "_056073_", "remap30440",
  "_035874_", "rebuffer15594", "_056071_", "_051307_", "rebuffer23264", "_056070_", "load_slew26419", "_056069_",
  "_056068_", "rebuffer15220", "remap30315", "_035865_", "_056066_", "rebuffer16343", "_056064_", "_040074_",
  "_056063_", "_056040_", "rebuffer28618", "_056062_", "_040073_", "rebuffer16462", "_056061_", "_035794_",
  "rebuffer16142", "_035793_", "_035792_", "_035791_", "_056060_", "rebuffer28293", "rebuffer28292", "_035777_",
  "_035776_", "rebuffer23859", "_056059_", "_057526_", "_035775_", "_057525_", "rebuffer9537", "rebuffer23183",
  "_056042_", "_039201_", "_039200_", "_039199_", "rebuffer27908", "_057542_",
]
reason = "The ECO mends the pulse start of the input stage on route-3.0-f's routed database, so no pin, outline or start cell may move. The cells under except formed the old pulse start logic and the cones that it fed, and the ECO removes them because they drive nothing once those registers take their new cones."

# Size of the ECO, set from the patch before its first sign-off run
# The patch changes the pulse start of the input stage, which feeds the next state of 55 registers and clock
# gates there. Their new cones take 80 cells in place of 94, and the route stage's design repair buffers 49
# of their nets. The 208 nets whose pins change are routed again, and the router may move up to 200
# neighbouring wires.
[[goal]]
figure = "cells_added"
max = 129

[[goal]]
figure = "cells_removed"
max = 94

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 408

# Modes at the grade's period
# Both modes read the 80 MHz part's constraints with the sample clock period set to 10 ns, which
# also bounds every crossing and asynchronous input at 10 ns.
[[mode]]
name = "func"
sdc = ["constraints/pca_func.sdc"]
vars = { SAMPLE_PERIOD_NS = "10.0" }

[[mode]]
name = "shift"
sdc = ["constraints/pca_shift.sdc"]
vars = { SAMPLE_PERIOD_NS = "10.0" }

# Scan ports in the functional mode
# They carry no functional data there, and take the budgets of the data ports of their chain's clock.
[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 6.25]

[[timing.port]]
name = ["scan_in[7]", "scan_out[7]"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# SRAM views are the setup step's run-time copies of the kit's
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$build/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
gds = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds"
lib = { slow = "$build/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lib", typical = "$build/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lib", fast = "$build/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lib" }
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "The SRAM view limits its address and mask pins to 0.04 ns, at the end of its own tables, which no cell of the kit drives. The constraints hold them to 0.5 ns, the view's default limit."

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The scan chains are stitched by location after the first global placement, and the source ties scan_out low."

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "The sample clock's reset is asserted at once and released through its two-flop synchronizer, whose output every flop of the domain takes as a synchronous reset. The output unit has a two-flop synchronizer of its own beside the east pins, which clears m_axis_tvalid and m_axis_tlast as soon as rst_n falls."

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "The ring clock's reset is asserted at once and released through its two-flop synchronizer."

# Ring access handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_cdc.*", "u_clk_reset.*"]
to = ["u_ring_cdc.u_sync_req.*", "u_ring_cdc.u_sync_ack.*", "u_ring_cdc.u_sync_clk_reset.*", "u_ring_cdc.u_sync_clk_rst.*"]
reason = "Four-phase request and acknowledge, and the sample clock's reset and its stretch seen by the ring, each through a two-flop synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_ring_cdc.*"]
reason = "Address, data, command and read data are held, and load only while request and acknowledge are both low, so they are stable whenever the synchronized flags let the other clock read them."

# Supply feed points at both ends of every met5 strap
# The chip's trunks join the straps at the west and east die edges, 5 um in from each end, as the
# floorplan step lists them in power_sources.toml.
[power]
mode = "func"
sources.VDD = [["met5", 5.00, 1390.88], ["met5", 2822.62, 1390.88], ["met5", 5.00, 1340.88], ["met5", 2822.62, 1340.88], ["met5", 5.00, 1290.88], ["met5", 2822.62, 1290.88], ["met5", 5.00, 1240.88], ["met5", 2822.62, 1240.88], ["met5", 5.00, 1190.88], ["met5", 2822.62, 1190.88], ["met5", 5.00, 1140.88], ["met5", 2822.62, 1140.88], ["met5", 5.00, 1090.88], ["met5", 2822.62, 1090.88], ["met5", 5.00, 1040.88], ["met5", 2822.62, 1040.88], ["met5", 5.00, 990.88], ["met5", 2822.62, 990.88], ["met5", 5.00, 940.88], ["met5", 2822.62, 940.88], ["met5", 5.00, 890.88], ["met5", 2822.62, 890.88], ["met5", 5.00, 840.88], ["met5", 2822.62, 840.88], ["met5", 5.00, 790.88], ["met5", 2822.62, 790.88], ["met5", 5.00, 740.88], ["met5", 2822.62, 740.88], ["met5", 5.00, 690.88], ["met5", 2822.62, 690.88], ["met5", 5.00, 640.88], ["met5", 2822.62, 640.88], ["met5", 5.00, 590.88], ["met5", 2822.62, 590.88], ["met5", 5.00, 540.88], ["met5", 2822.62, 540.88], ["met5", 5.00, 490.88], ["met5", 2822.62, 490.88], ["met5", 5.00, 440.88], ["met5", 2822.62, 440.88], ["met5", 5.00, 390.88], ["met5", 2822.62, 390.88], ["met5", 5.00, 340.88], ["met5", 2822.62, 340.88], ["met5", 5.00, 290.88], ["met5", 2822.62, 290.88], ["met5", 5.00, 240.88], ["met5", 2822.62, 240.88], ["met5", 5.00, 190.88], ["met5", 2822.62, 190.88], ["met5", 5.00, 140.88], ["met5", 2822.62, 140.88], ["met5", 5.00, 90.88], ["met5", 2822.62, 90.88], ["met5", 5.00, 40.88], ["met5", 2822.62, 40.88]]
sources.VSS = [["met5", 5.00, 1365.88], ["met5", 2822.62, 1365.88], ["met5", 5.00, 1315.88], ["met5", 2822.62, 1315.88], ["met5", 5.00, 1265.88], ["met5", 2822.62, 1265.88], ["met5", 5.00, 1215.88], ["met5", 2822.62, 1215.88], ["met5", 5.00, 1165.88], ["met5", 2822.62, 1165.88], ["met5", 5.00, 1115.88], ["met5", 2822.62, 1115.88], ["met5", 5.00, 1065.88], ["met5", 2822.62, 1065.88], ["met5", 5.00, 1015.88], ["met5", 2822.62, 1015.88], ["met5", 5.00, 965.88], ["met5", 2822.62, 965.88], ["met5", 5.00, 915.88], ["met5", 2822.62, 915.88], ["met5", 5.00, 865.88], ["met5", 2822.62, 865.88], ["met5", 5.00, 815.88], ["met5", 2822.62, 815.88], ["met5", 5.00, 765.88], ["met5", 2822.62, 765.88], ["met5", 5.00, 715.88], ["met5", 2822.62, 715.88], ["met5", 5.00, 665.88], ["met5", 2822.62, 665.88], ["met5", 5.00, 615.88], ["met5", 2822.62, 615.88], ["met5", 5.00, 565.88], ["met5", 2822.62, 565.88], ["met5", 5.00, 515.88], ["met5", 2822.62, 515.88], ["met5", 5.00, 465.88], ["met5", 2822.62, 465.88], ["met5", 5.00, 415.88], ["met5", 2822.62, 415.88], ["met5", 5.00, 365.88], ["met5", 2822.62, 365.88], ["met5", 5.00, 315.88], ["met5", 2822.62, 315.88], ["met5", 5.00, 265.88], ["met5", 2822.62, 265.88], ["met5", 5.00, 215.88], ["met5", 2822.62, 215.88], ["met5", 5.00, 165.88], ["met5", 2822.62, 165.88], ["met5", 5.00, 115.88], ["met5", 2822.62, 115.88], ["met5", 5.00, 65.88], ["met5", 2822.62, 65.88], ["met5", 5.00, 15.88], ["met5", 2822.62, 15.88]]

# Sample bits outside the 12 significant bits of I and Q
[[allow]]
what = "unread_input"
names = ["s_axis_tdata[12]", "s_axis_tdata[13]", "s_axis_tdata[14]", "s_axis_tdata[15]", "s_axis_tdata[28]", "s_axis_tdata[29]", "s_axis_tdata[30]", "s_axis_tdata[31]"]
reason = "I and Q are 12-bit numbers in bits 11:0 and 27:16 of the sample word. The interface description states that bits 15:12 and 31:28 are ignored."
