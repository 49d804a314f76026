# Compact floorplan with faults for the check

read_db $::env(DATABASE)
set block [ord::get_db_block]

# Turn the phase statistics bank to MX in its place
# Turning flips the bank's outline about its origin, off the row, so it is put back at its corner.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match {u_stats.u_sram_phase.*} [$inst getName]]} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setOrient MX
        $inst setLocation $x $y
        $inst setPlacementStatus LOCKED
    }
}

# Swap two result pins on the east edge
set pins [list [lindex [[$block findBTerm {m_axis_tdata[0]}] getBPins] 0] [lindex [[$block findBTerm {m_axis_tdata[1]}] getBPins] 0]]
set shapes {}
foreach pin $pins {
    set box [lindex [$pin getBoxes] 0]
    lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBox_destroy $box
}
odb::dbBox_create [lindex $pins 0] {*}[lindex $shapes 1]
odb::dbBox_create [lindex $pins 1] {*}[lindex $shapes 0]

write_db $::env(BROKEN_DATABASE)
