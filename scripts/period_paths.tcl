# Failing paths at a new period

# Read the layout and its parasitics
foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_db $::env(DATABASE)
set spef $::env(SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# Read the constraints as sign-off does, with the clock tree built
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
foreach constraints $::env(SDC) {
  read_sdc $constraints
}
set_propagated_clock [all_clocks]

# Write the worst path of every endpoint that misses setup
report_worst_slack -max
report_checks -path_delay max -format json -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -unique_paths_to_endpoint > $::env(PATHS)
puts "period paths: wrote $::env(PATHS)"
