# Closure change list applied to the routed database
#
# The list (v31/flow/closure_changes.tsv) comes from the closure rounds, which read sign-off's
# parasitics and mend the misses on the routed database of the route stage (make v31-closure-rounds).
# Applied here to the same database, it gives the rounds' cells, places and connections at once, and
# the changed nets are routed in one pass.

set_thread_count $::env(NUM_CORES)
read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_db $::env(DATABASE_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set label "closure"
remove_fillers

# Read the list
set cells {}
set new_nets {}
set pins {}
set channel [open $::env(CHANGES)]
foreach line [split [read $channel] \n] {
    if {$line eq "" || [string match "#*" $line]} continue
    set fields [split $line \t]
    switch [lindex $fields 0] {
        cell { lappend cells [lrange $fields 1 end] }
        net { lappend new_nets [lindex $fields 1] }
        pin { lappend pins [lrange $fields 1 end] }
        default { utl::error FLW 36 "$label: unread line in the change list: $line" }
    }
}
close $channel
if {![llength $cells]} {
    utl::error FLW 37 "$label: the change list names no cell"
}

# Make the new nets and cells, and give the changed cells their masters
foreach name $new_nets {
    if {[$block findNet $name] ne "NULL"} {
        utl::error FLW 38 "$label: net $name of the list is there already"
    }
    odb::dbNet_create $block $name
}
set touched [dict create]
foreach cell $cells {
    lassign $cell name master x y orient kind
    set inst [$block findInst $name]
    if {$kind eq "new"} {
        if {$inst ne "NULL"} {
            utl::error FLW 39 "$label: cell $name of the list is there already"
        }
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    } elseif {$inst eq "NULL"} {
        utl::error FLW 40 "$label: cell $name of the list is missing"
    } elseif {[[$inst getMaster] getName] ne $master} {
        replace_cell $name $master
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            dict set touched [$iterm getNet] 1
        }
    }
}

# Join the pins to their nets
foreach pin $pins {
    lassign $pin inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        utl::error FLW 41 "$label: pin $inst_name/$pin_name of the list is missing"
    }
    if {[$iterm getNet] ne "NULL"} {
        dict set touched [$iterm getNet] 1
        $iterm disconnect
    }
    if {$net_name ne ""} {
        set net [$block findNet $net_name]
        $iterm connect $net
        dict set touched $net 1
    }
}
puts "$label: [llength $cells] cells, [llength $new_nets] new nets and [llength $pins] pins from the change list"

# Take a changed cell that now stands outside its unit's region out of the region's group
# The rounds legalize with the regions lifted and leave such a cell out of its group in the same way.
foreach cell $cells {
    set inst [$block findInst [lindex $cell 0]]
    set group [$inst getGroup]
    if {$group eq "NULL" || [$group getRegion] eq "NULL"} continue
    set box [$inst getBBox]
    set inside 0
    foreach boundary [[$group getRegion] getBoundaries] {
        if {[$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax] && [$box yMin] >= [$boundary yMin] \
                && [$box yMax] <= [$boundary yMax]} {
            set inside 1
        }
    }
    if {!$inside} {
        $group removeInst $inst
        puts "$label: [$inst getName] now stands outside region [[$group getRegion] getName] and leaves it"
    }
}

# Check the places and route the changed nets
global_connect
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement
source $::env(PROJECT_ROOT)/v2/flow/route_prepare.tcl
source $::env(PROJECT_ROOT)/v31/flow/closure_route.tcl
route_changes [dict keys $touched] $label
write_db $::env(DATABASE_OUT)
