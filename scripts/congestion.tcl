# Global-routing overflow of a routed or placed database

# Read the libraries, the database and the constraints
define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty -corner slow $lib
}
read_liberty -corner fast $::env(FAST_LIB)
foreach lib $::env(MACRO_FAST_LIBS) {
    read_liberty -corner fast $lib
}
puts "congestion: reading $::env(DATABASE)"
read_db $::env(DATABASE)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Remove the detailed wires, fillers and metal fill
# This session writes no database, so the routed database keeps all three. Fillers and fill go too, so
# that a database saved before the fill steps and one saved after them are routed alike.
set wires 0
set nets 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    incr nets
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr wires
    }
}
# A placed database has no wires yet, and is routed as the flow's global route would route it
set placed [expr {[info exists ::env(PLACED)] && $::env(PLACED)}]
if {$wires == 0 && !$placed} {
    utl::error FLW 70 "$::env(DATABASE) holds no routed signal wires"
}
set fillers [llength [lmap inst [$block getInsts] {expr {[[$inst getMaster] getType] eq "CORE_SPACER" ? 1 : [continue]}}]]
if {$fillers} {
    remove_fillers
}
set fills [llength [$block getFills]]
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
}
puts "congestion: $wires wires of $nets signal nets, $fillers fillers and $fills fill shapes removed in this session"

# Set the flow's routing capacity
source $::env(PROJECT_ROOT)/flow/route_prepare.tcl

# Route every net afresh as the flow's first global route does
# The router's messages are kept, so that its own totals can be checked against the report.
set report $::env(REPORT)
file delete -force $report
puts "congestion: global route of $nets signal nets with $::env(GLOBAL_ROUTE_ARGS)"
pin_access
set routing ""
set failed [catch {with_output_to_variable routing {global_route -congestion_report_file $report {*}$::env(GLOBAL_ROUTE_ARGS)}} message]
puts -nonewline $routing
if {$failed} {
    utl::error FLW 72 "global route failed: $message"
}

# Read the router's totals
if {![regexp -line {^Total\s+([0-9]+)\s+([0-9]+)\s+\S+\s+([0-9]+) / +([0-9]+) / +([0-9]+)\s*$} $routing -> resource demand - - routerTracks]} {
    utl::error FLW 73 "global route printed no final congestion table"
}
set table 0
foreach line [split $routing \n] {
    if {[string match "*Final congestion report:*" $line]} {
        set table 1
    } elseif {$table} {
        puts "congestion: $line"
        if {[string match "Total*" $line]} {
            set table 0
        }
    }
}
set routerEdges 0
regexp {([0-9]+) gcell edges exceed the adjusted capacity by ([0-9]+) tracks} $routing -> routerEdges -

# Read the overflowing gcells from the congestion report
# A missing report counts as no overflow, and the check against the router's table below catches a lost one.
set gcells {}
if {[file exists $report]} {
    set channel [open $report]
    set text [read $channel]
    close $channel
    foreach record [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
        set number {-?[0-9]+(?:\.[0-9]+)?}
        if {![regexp {^\s*(\w+) congestion} $record -> direction]
            || ![regexp {capacity:([0-9]+) usage:([0-9]+) congestion:([0-9]+)} $record -> capacity usage over]
            || ![regexp "bbox = \\(($number), ($number)\\) - \\(($number), ($number)\\)" $record -> x1 y1 x2 y2]} {
            utl::error FLW 71 "unread record in $report: [string trim $record]"
        }
        lappend gcells [list $direction $capacity $usage $over $x1 $y1 $x2 $y2]
    }
}

# Find the macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
            [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [string map {\\ {}} [$inst getName]]]
    }
}
set macros [lsort -real -index 0 $macros]

# Name where a span of x lies in a row of macros
proc row_place {row x1 x2} {
    set row [lsort -real -index 0 $row]
    set center [expr {($x1 + $x2) / 2}]
    if {$center < [lindex $row 0 0]} {
        return "west of [lindex $row 0 4]"
    }
    if {$center > [lindex $row end 1]} {
        return "east of [lindex $row end 4]"
    }
    foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
        if {$x1 < [lindex $east 0] && $x2 > [lindex $west 1]} {
            return "gap between [lindex $west 4] and [lindex $east 4]"
        }
    }
    foreach macro $row {
        if {$center >= [lindex $macro 0] && $center <= [lindex $macro 1]} {
            return "over [lindex $macro 4]"
        }
    }
    return "among the macros"
}

# Name where a gcell lies against the macros
# A gcell beside macros is named by the gap it lies in, and one clear of them by the nearest row above
# or below it.
proc gcell_place {x1 y1 x2 y2} {
    set band [lmap macro $::macros {expr {[lindex $macro 2] < $y2 && [lindex $macro 3] > $y1 ? $macro : [continue]}}]
    if {[llength $band]} {
        set place [row_place $band $x1 $x2]
        if {$y2 > [tcl::mathfunc::max {*}[lmap macro $band {lindex $macro 3}]]} {
            set place "top of the $place"
        } elseif {$y1 < [tcl::mathfunc::min {*}[lmap macro $band {lindex $macro 2}]]} {
            set place "foot of the $place"
        }
        return $place
    }
    set below [lmap macro $::macros {expr {[lindex $macro 3] <= $y1 ? $macro : [continue]}}]
    set above [lmap macro $::macros {expr {[lindex $macro 2] >= $y2 ? $macro : [continue]}}]
    set north [expr {[llength $below] ? $y1 - [tcl::mathfunc::max {*}[lmap macro $below {lindex $macro 3}]] : 1e9}]
    set south [expr {[llength $above] ? [tcl::mathfunc::min {*}[lmap macro $above {lindex $macro 2}]] - $y2 : 1e9}]
    if {$north <= $south && [llength $below]} {
        set top [tcl::mathfunc::max {*}[lmap macro $below {lindex $macro 3}]]
        set row [lmap macro $below {expr {[lindex $macro 3] == $top ? $macro : [continue]}}]
        return "[format %.0f $north] um north of the [row_place $row $x1 $x2]"
    }
    if {[llength $above]} {
        set bottom [tcl::mathfunc::min {*}[lmap macro $above {lindex $macro 2}]]
        set row [lmap macro $above {expr {[lindex $macro 2] == $bottom ? $macro : [continue]}}]
        return "[format %.0f $south] um south of the [row_place $row $x1 $x2]"
    }
    return "clear of the macros"
}

# Print the macros, the overflowing gcells and the totals
foreach macro $macros {
    puts [format "congestion: macro %-42s x %7.1f to %7.1f  y %7.1f to %7.1f um" [lindex $macro 4] {*}[lrange $macro 0 3]]
}
set tracks 0
set totals [dict create Horizontal 0 Vertical 0]
foreach gcell [lsort -real -index 4 $gcells] {
    lassign $gcell direction capacity usage over x1 y1 x2 y2
    incr tracks $over
    dict incr totals $direction $over
    puts [format "congestion: %-10s over %2d  x %7.1f to %7.1f  y %7.1f to %7.1f um  %s" $direction $over \
        $x1 $x2 $y1 $y2 [gcell_place $x1 $y1 $x2 $y2]]
}
if {[llength $gcells]} {
    set xs [concat {*}[lmap gcell $gcells {lrange $gcell 4 4}] {*}[lmap gcell $gcells {lrange $gcell 6 6}]]
    set ys [concat {*}[lmap gcell $gcells {lrange $gcell 5 5}] {*}[lmap gcell $gcells {lrange $gcell 7 7}]]
    puts [format "congestion: overflow within x %.1f to %.1f um, y %.1f to %.1f um" \
        [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}

# Sum the tracks over by unit region
# A gcell counts for the region whose box holds its centre, or for none.
set regions {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend regions [list [$region getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}
set by_region {}
foreach gcell $gcells {
    lassign $gcell direction capacity usage over x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2}]
    set y [expr {($y1 + $y2) / 2}]
    set name "no region"
    foreach region $regions {
        lassign $region region_name lx ly ux uy
        if {$x >= $lx && $x <= $ux && $y >= $ly && $y <= $uy} {
            set name $region_name
            break
        }
    }
    dict incr by_region $name $over
}
foreach name [lsort [dict keys $by_region]] {
    puts [format "congestion: region %-20s %5d tracks over" $name [dict get $by_region $name]]
}

# Check the report against the router's own total
if {$tracks != $routerTracks} {
    utl::error FLW 74 "the congestion report lists $tracks tracks over capacity, the router's table $routerTracks"
}
puts "congestion: capacity $resource, demand $demand (tracks at the reduced capacity)"
puts "congestion: total $tracks tracks over the reduced capacity on $routerEdges gcell edges, in [llength $gcells] gcells\
    of the report ([dict get $totals Horizontal] horizontal, [dict get $totals Vertical] vertical)"
