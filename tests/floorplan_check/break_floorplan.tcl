# Floorplan with faults for the check

read_db $::env(DATABASE)
set block [ord::get_db_block]

# Turn the first reference bank to R0
foreach inst [$block getInsts] {
    if {[string match {u_ref_store.g_bank*u_macro} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus LOCKED
        break
    }
}

# Move a result pin to the west edge
set pin [lindex [[$block findBTerm {m_axis_tdata[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
set bottom [expr {[[$block getDieArea] yMax] / 2}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 0 $bottom $height [expr {$bottom + $width}]

write_db $::env(BROKEN_DATABASE)
