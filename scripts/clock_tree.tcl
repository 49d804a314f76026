# Insertion delay and skew of the clock trees

# Read the layout and time it with the tree propagated
read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_db $::env(DATABASE)
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/pca_func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}

# Find the cell that drives a clock pin through the tree's buffers
proc clock_source {iterm} {
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return none
        }
        if {[llength [$net getBTerms]]} {
            return port
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return none
        }
        set master [[$driver getInst] getMaster]
        if {![string match {*clkbuf*} [$master getName]] && ![string match {*clkinv*} [$master getName]]
            && ![string match {*__buf_*} [$master getName]] && ![string match {*__inv_*} [$master getName]]} {
            return gate
        }
        set iterm ""
        foreach input [[$driver getInst] getITerms] {
            if {[$input isInputSignal]} {
                set iterm $input
            }
        }
        if {$iterm eq ""} {
            return none
        }
    }
}

# Collect the late arrival at every register and SRAM clock pin
set block [ord::get_db_block]
set rows {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "CLOCK" && !([$master isBlock] && [string match clk* [$mterm getName]])} continue
        if {[string match {*clkp*} [$master getName]] || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins -quiet [$inst getName]/[$mterm getName]]
        if {![llength $pin]} continue
        set clocks [get_property $pin clocks]
        if {![llength $clocks]} continue
        set clock [get_name [lindex $clocks 0]]
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
            puts "clock tree: FAIL no arrival at [$inst getName]/[$mterm getName]"
            exit 1
        }
        set kind [expr {[$master isBlock] ? "sram" : [clock_source $iterm]}]
        set box [$inst getBBox]
        lappend rows [list $clock $kind $arrival [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}

# Report each clock by the kind of branch
set report [open $::env(REPORT) w]
puts $report "clock\tbranch\tsinks\tmin_ns\tmean_ns\tmax_ns"
foreach clock [lsort -unique [lmap row $rows {lindex $row 0}]] {
    set all {}
    foreach kind {port gate sram} {
        set values [lmap row $rows {expr {[lindex $row 0] eq $clock && [lindex $row 1] eq $kind ? [lindex $row 2] : [continue]}}]
        lappend all {*}$values
        if {![llength $values]} continue
        set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
        set line [format "%s\t%s\t%d\t%.3f\t%.3f\t%.3f" $clock $kind [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
        puts $report $line
        puts "clock tree: $line"
        dict set means $clock $kind $mean
    }
    set skew [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
    puts [format "clock tree: %s %d sinks, insertion %.3f to %.3f ns, spread %.3f ns" $clock [llength $all] \
        [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $skew]
    if {[dict exists $means $clock gate] && [dict exists $means $clock port]} {
        puts [format "clock tree: %s gated branches %+.3f ns against the free ones, on the mean" $clock \
            [expr {[dict get $means $clock gate] - [dict get $means $clock port]}]]
    }
}

# Find the band between the SRAM rows
# A row whose banks lie wholly above the die's middle is a north row, and one wholly below it a south row.
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set band_bottom [$die yMin]
set band_top [$die yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] > $middle} {
        set band_top [expr {min($band_top, [$box yMin])}]
    } elseif {[$box yMax] < $middle} {
        set band_bottom [expr {max($band_bottom, [$box yMax])}]
    }
}

# Report each clock by place: north of the band, in it and south of it, in four columns of the die
puts $report ""
puts $report "clock\tplace\tcolumn\tsinks\tmin_ns\tmean_ns\tmax_ns"
set width [expr {[$die xMax] - [$die xMin]}]
foreach clock [lsort -unique [lmap row $rows {lindex $row 0}]] {
    foreach place {north band south} {
        for {set column 0} {$column < 4} {incr column} {
            set values {}
            foreach row $rows {
                lassign $row name kind arrival x y
                if {$name ne $clock || min(3, int(4.0 * ($x - [$die xMin]) / $width)) != $column} continue
                set where [expr {$y > $band_top ? "north" : ($y < $band_bottom ? "south" : "band")}]
                if {$where eq $place} {
                    lappend values $arrival
                }
            }
            if {![llength $values]} continue
            set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
            set line [format "%s\t%s\t%d\t%d\t%.3f\t%.3f\t%.3f" $clock $place [expr {$column + 1}] [llength $values] \
                [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
            puts $report $line
            puts "clock tree: $line"
        }
    }
}
close $report
report_clock_skew
