# Timing repair of a closure round

# Repair hold to a margin in place
# The router's repair keeps every cell where it stands but the ones it sizes or adds, leaves the clock
# tree and the logic cones as they are, and makes no copies of gates, so that only the changed cells
# need legal places and new wires.
proc closure_repair {kind margin} {
    repair_timing -$kind -${kind}_margin $margin -skip_cell_moves -skip_placing_again -skip_last_gasp \
        -skip_gate_cloning -skip_remap
}
