# Gate split on a placed database

# Read the placed design and the settings from the kit's Liberty
read_liberty $::env(SLOW_LIB)
read_db $::env(DATABASE)
source $::env(SETTINGS)
set ::clock_root_net clk

# Split the gates and save the result
source $::env(PROJECT_ROOT)/v31/flow/clock_gates.tcl
write_db $::env(OUTPUT)
