# Repair on the routed wires

# Aim under the slew limit
# Sign-off's extraction reads slews on long nets across the bank row up to 16% above this one, so the
# repair holds them to 0.42 ns against the constraints' 0.5 ns. This session's limit is not saved.
set_max_transition 0.42 [current_design]

# Repair timing, slew and capacitance on extracted parasitics
# The router's own command extracts, repairs, routes the changes and extracts again in each round.
# Hold is repaired only where it misses: the maximum rules make every wire slower than the fast
# corner's, so a margin there would add buffers that sign-off does not ask for.
# ROUTED_REPAIR_ROUNDS, where a flow sets it, raises the rounds and lets the command add its own on top.
set rounds {}
if {[info exists ::env(ROUTED_REPAIR_ROUNDS)]} {
    set rounds [list -rounds $::env(ROUTED_REPAIR_ROUNDS) -more_rounds]
}
repair_routed_timing -extract_args [list -ext_model_file $::env(PCA_RC_RULES)] -hold_margin 0 {*}$rounds
