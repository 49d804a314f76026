# Database without a bank row

read_db $::env(DATABASE)
set block [ord::get_db_block]
set srams [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]

# Remove the SRAMs
if {$::env(FAULT) eq "removed"} {
    foreach inst $srams {
        odb::dbInst_destroy $inst
    }
    puts "bank rows test: [llength $srams] SRAMs removed"
}

# Stack the SRAMs in one column at the west end of the core
if {$::env(FAULT) eq "column"} {
    set core [$block getCoreArea]
    set height [[[lindex $srams 0] getMaster] getHeight]
    set step [expr {([$core dy] - $height) / max(1, [llength $srams] - 1)}]
    set y [$core yMin]
    foreach inst $srams {
        $inst setPlacementStatus PLACED
        $inst setLocation [$core xMin] $y
        $inst setPlacementStatus LOCKED
        incr y $step
    }
    puts "bank rows test: [llength $srams] SRAMs stacked in one column"
}

write_db $::env(BROKEN_DATABASE)
