# Timing repair and routing check of a closure round

# Repair hold to a margin in place
# The router's repair keeps every cell where it stands but the ones it sizes or adds, leaves the clock
# tree and the logic cones as they are, and makes no copies of gates, so that only the changed cells
# need legal places and new wires.
proc closure_repair {kind margin} {
    repair_timing -$kind -${kind}_margin $margin -skip_cell_moves -skip_placing_again -skip_last_gasp \
        -skip_gate_cloning -skip_remap
}

# Count the violations that the router's check finds
proc route_violations {label} {
    file delete -force $::env(REPORTS)/drc_check.rpt
    detailed_route -check_only -output_drc $::env(REPORTS)/drc_check.rpt
    if {![file exists $::env(REPORTS)/drc_check.rpt]} {
        utl::error FLW 34 "$label: the router's check wrote no report"
    }
    set channel [open $::env(REPORTS)/drc_check.rpt]
    set count [regexp -all {violation type:} [read $channel]]
    close $channel
    puts "$label: $count routing violations after the route"
    return $count
}
