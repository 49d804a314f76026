# Routing of a closure's changed nets

# The router's own check, which counts the violations of a routed layout
source $::env(PROJECT_ROOT)/tools/closure_repair.tcl

# Route the changed nets again, cure antennas, check, and put the fill cells back
# The router's check runs after the route, and the route runs again while it finds violations.
proc route_changes {nets label} {
    global_route -start_incremental
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    puts "$label: [llength $nets] nets routed again"

    # Hold every other net's wires
    # Left free, the router moves the wires of other nets out of the way, and a weak driver's net came
    # back 473 um long where it had been 204 um, and over the slew limit.
    set changed [dict create]
    foreach net $nets {
        dict set changed $net 1
    }
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [dict exists $changed $net] || [$net isDoNotTouch]} continue
        $net setDoNotTouch 1
        lappend held $net
    }
    puts "$label: [llength $held] other nets held"
    detailed_route -output_drc $::env(REPORTS)/drc.rpt -droute_end_iter 64 -verbose 1

    # Free the other signal nets where the held route left violations
    # The router may then move other nets' wires to close them. The clock trees' nets stay held: freed
    # once, the router took a clock net of tap 1's tree to 0.86 ns of slew and hold at ff to -0.108 ns.
    set count [route_violations $label]
    set clock_held {}
    foreach net $held {
        if {$count && [$net getSigType] eq "CLOCK"} {
            lappend clock_held $net
            continue
        }
        $net setDoNotTouch 0
    }
    if {$count} {
        puts "$label: $count violations with the other nets held, routing again with the signal nets free"
        detailed_route -output_drc $::env(REPORTS)/drc_free.rpt -droute_end_iter 64 -verbose 1
    }
    foreach net $clock_held {
        $net setDoNotTouch 0
    }

    # Cure antennas on the new wires
    set violations [check_antennas]
    if {$violations} {
        repair_antennas -ratio_margin 30
        detailed_route -output_drc $::env(REPORTS)/drc_antennas.rpt -droute_end_iter 64 -verbose 1
        set violations [check_antennas]
    }
    puts "$label: $violations antenna violations"

    # Route again while the router's check finds violations
    for {set pass 1} {$pass <= 3} {incr pass} {
        set count [route_violations $label]
        if {!$count} break
        detailed_route -output_drc $::env(REPORTS)/drc_again.rpt -droute_end_iter 64 -verbose 1
    }
    if {$count} {
        utl::error FLW 33 "$label: $count routing violations left"
    }
    if {$violations} {
        utl::error FLW 35 "$label: $violations antenna violations left"
    }

    # Put the fill cells back in the rows
    filler_placement $::env(FILL_CELLS)
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
    check_placement
    global_connect
}
