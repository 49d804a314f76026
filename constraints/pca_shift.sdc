# Scan shift mode constraints

# Read the port budget procedures
source /opt/signoff/sdc.tcl

# Choose the functional sample clock period
# It bounds the crossings here as in the functional mode. The 100 MHz grade sets SAMPLE_PERIOD_NS
# to 10.0, and the 80 MHz part takes 12.5.
if {[info exists ::env(SAMPLE_PERIOD_NS)]} {
  set sample_period $::env(SAMPLE_PERIOD_NS)
} else {
  set sample_period 12.5
}

# Clock the samples at the shift rate
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.35 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Clock the register ring at the shift rate
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.35 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# Hold the test mode, the shift and the resets
# The tester holds test mode high, the scan enable high and both resets released for the whole
# shift. With the synchronizers bypassed, a reset that moved would clear the chains it shifts.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports ring_rst_n]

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

# Time the sample clock's ports
set sample_clock [at_mean_arrival clk]
set sample_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser[*] m_axis_tready}]
set sample_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast}]
set_input_delay {*}$sample_clock -max 20.0 $sample_inputs
set_input_delay {*}$sample_clock -min 0.0 $sample_inputs
set_output_delay {*}$sample_clock -max 20.0 $sample_outputs
set_output_delay {*}$sample_clock -min 0.0 $sample_outputs

# Time the ring clock's ports
set ring_clock [at_mean_arrival ring_clk]
set_input_delay {*}$ring_clock -max 20.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_clock -max 20.0 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {ring_out_valid ring_out_data[*]}]

# Time the scan chains
# Chains 0 to 6 shift on the sample clock and chain 7 on the ring clock.
set sample_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set sample_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$sample_clock -max 20.0 $sample_scan_in
set_input_delay {*}$sample_clock -min 0.0 $sample_scan_in
set_output_delay {*}$sample_clock -max 20.0 $sample_scan_out
set_output_delay {*}$sample_clock -min 0.0 $sample_scan_out
set_input_delay {*}$ring_clock -max 20.0 [get_ports scan_in[7]]
set_input_delay {*}$ring_clock -min 0.0 [get_ports scan_in[7]]
set_output_delay {*}$ring_clock -max 20.0 [get_ports scan_out[7]]
set_output_delay {*}$ring_clock -min 0.0 [get_ports scan_out[7]]

# Bound the crossings between the clocks
# No chain crosses a clock, and the functional crossings are synchronizers or held data, so each
# direction keeps a bound of one functional sample clock period in place of a clock group, and no
# hold check.
set_max_delay $sample_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $sample_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
