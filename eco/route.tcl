# Routing of the ECO

set_thread_count $::env(NUM_CORES)

# Read both corners and the database
define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty -corner slow $lib
}
read_liberty -corner fast $::env(FAST_LIB)
foreach lib $::env(MACRO_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(DATABASE_IN)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set reports $::env(REPORTS)
file mkdir $reports

# Read the nets whose pins changed
set nets {}
foreach file $::env(NETS_IN) {
    set channel [open $file]
    foreach name [split [read $channel] \n] {
        if {$name eq ""} continue
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            utl::error ECO 20 "net $name of $file is not in the database"
        }
        dict set nets $net 1
    }
    close $channel
}
set nets [dict keys $nets]
puts "eco route: [llength $nets] nets to route anew"

# Lock every placed cell
# Only the cells that a repair below adds can move.
set start {}
set locked {}
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] [[$inst getMaster] getName]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# Pins of every net, to find the nets that a repair changes
proc pin_lists {} {
    set lists [dict create]
    foreach net [[ord::get_db_block] getNets] {
        dict set lists $net [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
    }
    return $lists
}

proc changed_nets {before} {
    set changed {}
    foreach net [[ord::get_db_block] getNets] {
        if {![dict exists $before $net] || [dict get $before $net] ne [lsort [lmap iterm [$net getITerms] {$iterm getId}]]} {
            lappend changed $net
        }
    }
    return $changed
}

# Report the worst setup and hold slack
proc report_slack {label} {
    extract_parasitics -ext_model_file $::env(RC_RULES)
    write_spef $::env(REPORTS)/eco.spef
    read_spef $::env(REPORTS)/eco.spef
    set setup [lindex [with_output_to_variable text {report_worst_slack -max -digits 3}; set text] end]
    set hold [lindex [with_output_to_variable text {report_worst_slack -min -digits 3}; set text] end]
    puts "eco route: $label, worst setup slack $setup ns, worst hold slack $hold ns"
    return [list $setup $hold]
}

# Route the changed nets
proc route_changes {nets step} {
    source $::env(ROUTE_PREPARE)
    global_route -start_incremental
    set destroyed 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    global_route -end_incremental
    puts "eco route: $destroyed wires destroyed, [llength $nets] nets routed again"
    detailed_route -output_drc $::env(REPORTS)/drc_$step.rpt -droute_end_iter 64 -verbose 1
}

# Repair slew, capacitance and fanout on the changed nets
# The cones come from synthesis without the start layout's buffers, so one new cell can drive dozens of
# start registers. Every other net is dont_touch for the repair, so that it buffers only changed nets.
# Start cells stay unheld, because the repair buffers no net with a dont_touch load, and the check at the
# end fails if one of them changed its master.
set held {}
set changed [dict create]
foreach net $nets {
    dict set changed $net 1
}
foreach net [$block getNets] {
    if {![dict exists $changed $net] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
set before [pin_lists]
estimate_parasitics -placement
repair_design
detailed_placement
foreach object $held {
    $object setDoNotTouch 0
}
set repaired [changed_nets $before]
puts "eco route: design repair changed [llength $repaired] nets"
set nets [lsort -unique [concat $nets $repaired]]
route_changes $nets route
lassign [report_slack "after routing"] setup hold

# Repair timing on the new logic
# Every start cell is dont_touch for the repair, so that it sizes and buffers only the new cells
# and the nets they drive.
if {$setup < 0 || $hold < 0} {
    set touched {}
    foreach inst $locked {
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend touched $inst
        }
    }
    set before [pin_lists]
    estimate_parasitics -global_routing
    repair_timing -setup -hold -hold_margin 0
    detailed_placement
    foreach inst $touched {
        $inst setDoNotTouch 0
    }
    set repaired [changed_nets $before]
    lappend nets {*}$repaired
    route_changes $repaired repair
    lassign [report_slack "after repair"] setup hold
}

# Repair antennas
set violations [check_antennas]
if {$violations} {
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    detailed_route -output_drc $reports/drc_antennas.rpt -droute_end_iter 64 -verbose 1
    set violations [check_antennas]
}
puts "eco route: $violations antenna violations"

# Give the locked cells back their status and check that none moved
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} continue
    if {[list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] [[$inst getMaster] getName]] ne [dict get $start $name]} {
        puts "eco route: start cell $name moved or resized"
        incr moved
    }
}
if {$moved} {
    utl::error ECO 21 "$moved start cells moved or resized"
}
check_placement

# Write the routed nets and the database
set channel [open $::env(NETS_OUT) w]
puts $channel [join [lsort -unique [lmap net $nets {$net getName}]] \n]
close $channel
write_db $::env(DATABASE_OUT)
