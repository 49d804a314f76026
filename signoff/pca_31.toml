# Sign-off configuration of release 3.1, the planned clock tree of the compact outline

include = "signoff/pca_31.limits.toml"
design = "build/pca-3.1/source/design.json"

# Layout under sign-off
# Release 3.1's own build, from release 3.0's RTL (2.1's with 3.0's ECO patch, copied by make v31-source),
# 3.0's layout scripts up to placement and 3.1's clock stage (make v31-gds).
[vars]
build = "build/pca-3.1"

[files]
synth = "$build/synth/pca.v"
def = "$build/final.def"
gds = "$build/final.gds"

# Outline and pins of release 3.0
# Release 3.1 takes 3.0's place on the chip, so its die, core and every pin keep route-3.0-f's shapes,
# edges and order. Only the clock tree and what follows it may differ.
[frozen]
start = "build/pca-3.0/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "Release 3.1 is a physical drop-in for release 3.0: its die, core and every pin keep route-3.0-f's shapes, edges and order. Cells, the clock tree and wiring are free."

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
