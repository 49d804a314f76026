# Sign-off configuration of the ECO of release 1.1

include = "signoff/pca.limits.toml"
design = "build/pca-eco/source/design.json"

# Build folder of the ECO, as eco/eco.mk's ECO_BUILD
# The patched RTL and bench lie in its source folder, which make eco-source writes.
[vars]
build = "build/pca-eco"

# The patched RTL's netlist, and the layout after the ECO and spare stages
[files]
synth = "$build/synth/pca.v"
def = "$build/final.def"
gds = "$build/final.gds"

# Start of the ECO: route-7's routed layout, as make gds rebuilds it
[frozen]
start = "build/pca/final.def"
keep = ["pins", "pin_order", "outline", "placement"]
except = [
  "_50833_", "_50832_", "_50831_", "_32287_", "rebuffer26673", "_32286_", "_51463_", "_32458_",
  "rebuffer26294", "_35216_", "_35213_", "_35211_", "rebuffer9232", "_35209_", "load_slew25052", "_35207_",
  "_51461_", "_50484_", "_50483_", "rebuffer14411", "_50482_", "_50480_", "_50479_", "_50478_",
  "_50476_", "rebuffer13418", "_50475_", "remap28514", "_35210_", "_51954_", "_50472_", "rebuffer13417",
  "_50470_", "_50469_", "rebuffer12179", "_50468_", "rebuffer13416", "_50466_", "_50465_", "_50464_",
  "_50461_", "remap28616", "_50462_", "_35205_", "_35204_", "rebuffer13895", "_50457_", "_35203_",
  "_35202_", "rebuffer14412", "_50512_", "_50511_", "_50510_", "_50509_", "rebuffer13419", "_50508_",
  "_50507_", "rebuffer12181", "_50506_", "_50505_", "_50504_", "rebuffer12180", "_50503_", "rebuffer23405",
  "_50501_", "remap28957", "_50496_", "_50495_", "_50455_", "_50494_", "rebuffer9235", "_35220_",
  "rebuffer9234", "_35218_", "_50492_", "rebuffer23814", "_50491_", "_50488_", "_50487_", "_50486_",
  "_35217_", "rebuffer7774", "_35214_", "_50458_", "_50456_", "rebuffer12177", "_50454_", "_32457_",
  "_51460_", "_51459_", "_32435_", "rebuffer7773", "rebuffer7772", "rebuffer26536", "_50500_", "_50498_",
  "_50497_", "rebuffer7771", "rebuffer7770", "_50493_", "rebuffer24218", "_51475_", "_51462_", "rebuffer7769",
]
reason = "Release 1.1 is a functional ECO with spare cells on route-7's routed database, so no pin, outline or start cell may move. The cells under except formed the old next-state logic of u_ring_cdc.access_state[0] and the old pulse start of the input stage, and the ECO removes them because they drive nothing once those registers take their new cones."

# Size of the ECO, set from the patch before its first sign-off run
# The patch changes the next state of one register of the ring crossing, and the pulse start of the input
# stage, which feeds the next state of 54 registers and clock gates there. Their new cones take 91 cells in
# place of 104. The spare stage adds 45 groups of nine spares with two tie cells each (495 cells and 135 tie
# nets), and the route stage's design repair buffers 52 nets of the new cones. The 362 nets whose pins change
# and the tie nets are routed again, and the router may move up to 200 neighbouring wires.
[[goal]]
figure = "cells_added"
max = 638

[[goal]]
figure = "cells_removed"
max = 104

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 562

[[mode]]
name = "func"
sdc = ["constraints/pca_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pca_shift.sdc"]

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
reason = "The sample clock's reset is asserted at once and released through its two-flop synchronizer, whose output every flop of the domain takes as a synchronous reset."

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

# Supply feed points at both ends of every met5 strap, as the floorplan step lists them
[power]
mode = "func"
sources.VDD = [["met5", 5.00, 1190.88], ["met5", 4250.46, 1190.88], ["met5", 5.00, 1140.88], ["met5", 4250.46, 1140.88], ["met5", 5.00, 1090.88], ["met5", 4250.46, 1090.88], ["met5", 5.00, 1040.88], ["met5", 4250.46, 1040.88], ["met5", 5.00, 990.88], ["met5", 4250.46, 990.88], ["met5", 5.00, 940.88], ["met5", 4250.46, 940.88], ["met5", 5.00, 890.88], ["met5", 4250.46, 890.88], ["met5", 5.00, 840.88], ["met5", 4250.46, 840.88], ["met5", 5.00, 790.88], ["met5", 4250.46, 790.88], ["met5", 5.00, 740.88], ["met5", 4250.46, 740.88], ["met5", 5.00, 690.88], ["met5", 4250.46, 690.88], ["met5", 5.00, 640.88], ["met5", 4250.46, 640.88], ["met5", 5.00, 590.88], ["met5", 4250.46, 590.88], ["met5", 5.00, 540.88], ["met5", 4250.46, 540.88], ["met5", 5.00, 490.88], ["met5", 4250.46, 490.88], ["met5", 5.00, 440.88], ["met5", 4250.46, 440.88], ["met5", 5.00, 390.88], ["met5", 4250.46, 390.88], ["met5", 5.00, 340.88], ["met5", 4250.46, 340.88], ["met5", 5.00, 290.88], ["met5", 4250.46, 290.88], ["met5", 5.00, 240.88], ["met5", 4250.46, 240.88], ["met5", 5.00, 190.88], ["met5", 4250.46, 190.88], ["met5", 5.00, 140.88], ["met5", 4250.46, 140.88], ["met5", 5.00, 90.88], ["met5", 4250.46, 90.88], ["met5", 5.00, 40.88], ["met5", 4250.46, 40.88]]
sources.VSS = [["met5", 5.00, 1165.88], ["met5", 4250.46, 1165.88], ["met5", 5.00, 1115.88], ["met5", 4250.46, 1115.88], ["met5", 5.00, 1065.88], ["met5", 4250.46, 1065.88], ["met5", 5.00, 1015.88], ["met5", 4250.46, 1015.88], ["met5", 5.00, 965.88], ["met5", 4250.46, 965.88], ["met5", 5.00, 915.88], ["met5", 4250.46, 915.88], ["met5", 5.00, 865.88], ["met5", 4250.46, 865.88], ["met5", 5.00, 815.88], ["met5", 4250.46, 815.88], ["met5", 5.00, 765.88], ["met5", 4250.46, 765.88], ["met5", 5.00, 715.88], ["met5", 4250.46, 715.88], ["met5", 5.00, 665.88], ["met5", 4250.46, 665.88], ["met5", 5.00, 615.88], ["met5", 4250.46, 615.88], ["met5", 5.00, 565.88], ["met5", 4250.46, 565.88], ["met5", 5.00, 515.88], ["met5", 4250.46, 515.88], ["met5", 5.00, 465.88], ["met5", 4250.46, 465.88], ["met5", 5.00, 415.88], ["met5", 4250.46, 415.88], ["met5", 5.00, 365.88], ["met5", 4250.46, 365.88], ["met5", 5.00, 315.88], ["met5", 4250.46, 315.88], ["met5", 5.00, 265.88], ["met5", 4250.46, 265.88], ["met5", 5.00, 215.88], ["met5", 4250.46, 215.88], ["met5", 5.00, 165.88], ["met5", 4250.46, 165.88], ["met5", 5.00, 115.88], ["met5", 4250.46, 115.88], ["met5", 5.00, 65.88], ["met5", 4250.46, 65.88], ["met5", 5.00, 15.88], ["met5", 4250.46, 15.88]]

# Sample bits outside the 12 significant bits of I and Q
[[allow]]
what = "unread_input"
names = ["s_axis_tdata[12]", "s_axis_tdata[13]", "s_axis_tdata[14]", "s_axis_tdata[15]", "s_axis_tdata[28]", "s_axis_tdata[29]", "s_axis_tdata[30]", "s_axis_tdata[31]"]
reason = "I and Q are 12-bit numbers in bits 11:0 and 27:16 of the sample word. The interface description states that bits 15:12 and 31:28 are ignored."
