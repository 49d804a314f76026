# Repair on the global routes

# Repair antennas with a margin
# Each later repair costs another detailed route, so this one keeps 30% below the ratios.
repair_antennas -ratio_margin 30
check_antennas

# Repair slew and capacitance again
# Diodes and repeaters load the nets that timing repair had just sized.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental
check_placement -verbose
report_check_types -max_slew -max_capacitance -max_fanout -violators
