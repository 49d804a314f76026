# Repair on the global routes of release 3.1

# Repair antennas with a margin
# Each later repair costs another detailed route, so this one keeps 30% below the ratios.
repair_antennas -ratio_margin 30
check_antennas

# Report slew and capacitance without a second repair
# Release 3.0 repairs slew and capacitance again here. On release 3.1's routes that repair read 1,100
# slew misses where the timer reads 62 nets over 0.4 ns, and its buffers left the routes thousands of
# tracks over the reserve, so the misses are left to the repair on the routed wires.
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators
