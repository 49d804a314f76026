# Functional mode constraints

# Read the port budget procedures
source /opt/signoff/sdc.tcl

# Choose the sample clock period
# The 100 MHz grade sets SAMPLE_PERIOD_NS to 10.0 in its modes and its flow. Without it the
# constraints are those of the 80 MHz part.
if {[info exists ::env(SAMPLE_PERIOD_NS)]} {
  set sample_period $::env(SAMPLE_PERIOD_NS)
} else {
  set sample_period 12.5
}

# Clock the samples
create_clock -name clk -period $sample_period [get_ports clk]
set_clock_uncertainty -setup 0.35 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Clock the register ring
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.35 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# Hold the test mode and the scan enable off
# The chip holds both low in the functional mode. The static test mode selects the reset bypass, and
# the scan enable selects the chains and opens every clock gate.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drive and load every port
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Derate cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs further
# Their only view is typical, so they take 10% each way in place of 5%.
set sram_cells [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Limit the slew everywhere
# The SRAM view asks 0.04 ns at its address and mask pins, which no cell meets. The view's own
# default of 0.5 ns stands in there, and holds for the whole block so that no pin is left out.
set_max_transition 0.5 [current_design]

# Time samples in
set sample_clock [at_mean_arrival clk]
set_input_delay {*}$sample_clock -max 5.0 [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser[*]}]
set_input_delay {*}$sample_clock -min 0.0 [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser[*]}]

# Time results out
set_input_delay {*}$sample_clock -max 6.25 [get_ports m_axis_tready]
set_input_delay {*}$sample_clock -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$sample_clock -max 6.25 [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast}]
set_output_delay {*}$sample_clock -min 0.0 [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast}]

# Time the register ring
set ring_clock [at_mean_arrival ring_clk]
set_input_delay {*}$ring_clock -max 20.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_clock -max 20.0 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {ring_out_valid ring_out_data[*]}]

# Time the scan ports
# Scan ports carry no functional data. Here each takes the budget of the data ports of its chain's
# clock, so that the scan paths stay bounded and get hold repair in the flow, whose constraints free
# the scan enable.
set sample_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set sample_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$sample_clock -max 5.0 $sample_scan_in
set_input_delay {*}$sample_clock -min 0.0 $sample_scan_in
set_output_delay {*}$sample_clock -max 6.25 $sample_scan_out
set_output_delay {*}$sample_clock -min 0.0 $sample_scan_out
set_input_delay {*}$ring_clock -max 20.0 [get_ports scan_in[7]]
set_input_delay {*}$ring_clock -min 0.0 [get_ports scan_in[7]]
set_output_delay {*}$ring_clock -max 20.0 [get_ports scan_out[7]]
set_output_delay {*}$ring_clock -min 0.0 [get_ports scan_out[7]]

# Bound the crossings between the clocks
# The clocks are asynchronous. Every crossing is a synchronizer or held data, so each direction
# keeps a bound of one sample clock period in place of a clock group, and no hold check.
set_max_delay $sample_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $sample_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Bound the asynchronous resets
# Both resets enter through synchronizers, so each keeps a bound of one sample clock period and no
# hold check. The input delay of 0 only gives the bound a start.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_input_delay 0.0 -clock ring_clk [get_ports ring_rst_n]
set asynchronous_inputs [get_ports {rst_n ring_rst_n}]
set_max_delay $sample_period -ignore_clock_latency -from $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs
