# Flow constraints

# Read the functional constraints
source $::env(PROJECT_ROOT)/constraints/pca_func.sdc

# Free the scan enable
# The functional mode holds it low, which leaves the shift paths without hold repair. The flow times
# both at once: the enable changes only while the tester has stopped both clocks, so it keeps a bound
# of one sample clock period and no hold check.
unset_case_analysis [get_ports scan_en]
set_input_delay 0.0 -clock clk [get_ports scan_en]
set_max_delay $sample_period -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
