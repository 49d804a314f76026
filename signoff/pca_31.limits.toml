# Ankara-PCA 100 MHz grade, release 3.1 on the compact outline with its planned clock tree, sign-off limits, from the specification

kind = "block"
kit = "sky130hd"

# ceiling: twice the planned 38,000 standard cells
cells = 76000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# every target stands at the slow corner; each SRAM adds 6.25 mW, the 80 MHz part's 5 mW scaled to 100 MHz
[power]
corner = "ss_100C_1v60"
macro_mw."sky130_sram_1kbyte_1rw1r_32x256_8" = 6.25

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[timing]
max_delay_ns = 10.0

# sample clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.35]

# register ring clock, asynchronous to clk
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.35]

# scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.35]

# samples from the down-converter, which abuts; its output delay does not shrink with the clock
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 5.0]

# results to the host interface, which is farther; the wire to it does not shrink with the clock
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 6.25]
output_ns = [0.0, 6.25]

# register ring
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# sustained throughput, one sample per clock
[[goal]]
figure = "bench_throughput_pct"
min = 100.0

# the compact outline: a 2:1 slot of at most 4.0 mm2
[[goal]]
figure = "die_area_um2"
max = 4000000.0

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.98
max = 2.02

# power at the slow corner on the sustained workload, with 6.25 mW per SRAM included
[[goal]]
figure = "power_mw"
max = 110.0
