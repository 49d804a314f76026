# Failing paths of a placed layout

# Read the placed layout
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_def $::env(DEF)

# Estimate the wires from the placement
source $::env(RC_SCRIPT)
estimate_parasitics -placement

# Read the functional constraints as sign-off does, before the clock tree
source /opt/signoff/sdc.tcl
foreach constraints $::env(SDC) {
  read_sdc $constraints
}

# Write the slack and the worst path of every endpoint that misses setup
report_worst_slack -max
report_tns -max
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew input_pins} -digits 3
report_checks -path_delay max -format json -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -unique_paths_to_endpoint > $::env(PATHS)
puts "placed paths: wrote $::env(PATHS)"
