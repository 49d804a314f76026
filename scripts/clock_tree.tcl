# Insertion delay and skew of the clock trees

# Stop with a failure line, and leave no report
proc fail {message} {
    puts "clock tree: FAIL $message"
    if {[info exists ::report]} {
        close $::report
    }
    file delete -force $::env(REPORT)
    exit 1
}

# Give a name as the timer writes it, without the database's escapes
proc plain {name} {
    return [string map {\\ ""} $name]
}

# Remove the last report
file delete -force $::env(REPORT)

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
# Estimate placement wires with the layer values that the flow uses, where the caller gives them
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    if {[info exists ::env(RC_SCRIPT)] && $::env(RC_SCRIPT) ne ""} {
        source $::env(RC_SCRIPT)
    }
    estimate_parasitics -placement
}

# Sort a cell by its function in the Liberty
proc cell_role {master_name} {
    if {![info exists ::cell_roles($master_name)]} {
        set cell [lindex [get_lib_cells -quiet */$master_name] 0]
        if {$cell eq ""} {
            set role other
        } elseif {[get_property $cell is_clock_gate]} {
            set role gate
        } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            set role buffer
        } else {
            set role other
        }
        set ::cell_roles($master_name) $role
    }
    return $::cell_roles($master_name)
}

# Find the cells from the clock port to a net
# The search climbs through buffers and inverters by their input and through a clock gate by its
# clock input. It gives how it ended (port, none or other) and the cells from the port down, and
# keeps the answer of every net that it passes.
proc clock_path {net} {
    set chain {}
    while 1 {
        if {$net eq "NULL"} {
            set result {none {}}
            break
        }
        set name [$net getName]
        if {[info exists ::clock_paths($name)]} {
            set result $::clock_paths($name)
            break
        }
        if {[llength [$net getBTerms]]} {
            set result {port {}}
            set ::clock_paths($name) $result
            break
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            set result {none {}}
            set ::clock_paths($name) $result
            break
        }
        set inst [$driver getInst]
        set role [cell_role [[$inst getMaster] getName]]
        set ::inst_roles([$inst getName]) $role
        lappend chain [list $name [$inst getName]]
        if {$role eq "other"} {
            set result {other {}}
            break
        }
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && ($role eq "buffer" || [[$iterm getMTerm] getSigType] eq "CLOCK")} {
                set input $iterm
            }
        }
        if {$input eq ""} {
            set result {none {}}
            break
        }
        set net [$input getNet]
    }
    lassign $result ending cells
    foreach link [lreverse $chain] {
        lassign $link name inst
        lappend cells $inst
        set ::clock_paths($name) [list $ending $cells]
    }
    return [list $ending $cells]
}

# Name the branch of a clock pin
# A pin reached from the port through buffers and inverters alone is on a port branch, one with a
# clock gate or another cell on its path on a gate branch.
proc clock_source {ending cells} {
    foreach inst $cells {
        if {$::inst_roles($inst) ne "buffer"} {
            return gate
        }
    }
    return [expr {$ending eq "port" ? "port" : "none"}]
}

# Collect the late arrival at every register and SRAM clock pin
set block [ord::get_db_block]
set rows {}
set sinks {}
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
            fail "no arrival at [$inst getName]/[$mterm getName]"
        }
        lassign [clock_path [$iterm getNet]] ending cells
        set kind [expr {[$master isBlock] ? "sram" : [clock_source $ending $cells]}]
        set box [$inst getBBox]
        lappend rows [list $clock $kind $arrival [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        lappend sinks [list $clock [plain [$inst getName]]/[$mterm getName] $kind $arrival [[$iterm getNet] getName] $cells]
    }
}
if {![llength $rows]} {
    fail "no clock pin with a clock and an arrival in $::env(DATABASE)"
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
    dict set spreads $clock [list [llength $all] $skew]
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

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Least, mean and most of a list, for a line of the log
proc spread_text {values} {
    return [format "%.3f / %.3f / %.3f ns" [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
}

# Report every clock over all its sinks
foreach clock [lsort -unique [lmap row $rows {lindex $row 0}]] {
    set values [lmap sink $sinks {expr {[lindex $sink 0] eq $clock ? [lindex $sink 3] : [continue]}}]
    puts "clock tree: $clock all [llength $values] sinks, least / mean / most [spread_text $values]"
}

# Find the trunk of the sample clock
# The search goes from the clk port through buffers fixed in place (FIRM or LOCKED), as the clock
# stage leaves its trunk. The taps are the trunk's cells that drive no further trunk cell.
proc trunk_loads {net} {
    set loads {}
    if {$net eq "NULL"} {
        return $loads
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED} || [cell_role [[$inst getMaster] getName]] ne "buffer"} continue
        lappend loads $inst
    }
    return $loads
}

set trunk_clock clk
set trunk_cells {}
set taps {}
set port [$block findBTerm $trunk_clock]
set queue [expr {$port eq "NULL" ? {} : [trunk_loads [$port getNet]]}]
while {[llength $queue]} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[$inst getName] in $trunk_cells} continue
    lappend trunk_cells [$inst getName]
    set output ""
    set output_pin ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output [$iterm getNet]
            set output_pin [plain [$inst getName]]/[[$iterm getMTerm] getName]
        }
    }
    set loads [trunk_loads $output]
    if {![llength $loads]} {
        set net_name [expr {$output eq "NULL" ? "none" : [$output getName]}]
        lappend taps [list [$inst getName] [lindex [$inst getLocation] 0] $net_name $output_pin]
    }
    lappend queue {*}$loads
}
set taps [lsort -integer -index 1 $taps]

# Check the taps against the flow's count
if {[info exists ::env(CLOCK_TAPS)] && $::env(CLOCK_TAPS) ne ""} {
    if {![string is integer -strict $::env(CLOCK_TAPS)]} {
        fail "CLOCK_TAPS is $::env(CLOCK_TAPS), not a count"
    }
    if {[llength $taps] != $::env(CLOCK_TAPS)} {
        fail "$trunk_clock has [llength $taps] trunk taps, expected $::env(CLOCK_TAPS): [lmap tap $taps {lindex $tap 0}]"
    }
}

# Give each sink its nearest gate, and each sink of the sample clock its tap
set tap_names [lmap tap $taps {lindex $tap 0}]
set tap_sinks {}
foreach sink $sinks {
    lassign $sink clock pin kind arrival leaf cells
    set tap none
    set gate none
    foreach inst $cells {
        if {$clock eq $trunk_clock && $inst in $tap_names} {
            set tap $inst
        }
        if {$::inst_roles($inst) eq "gate"} {
            set gate $inst
        }
    }
    if {$clock eq $trunk_clock} {
        dict lappend tap_sinks $tap [list $pin $kind $arrival $leaf $gate]
    }
    dict set sink_places $pin [list $tap $gate]
}

# Report the sample clock by tap
# Gated registers have a clock gate on their path and free ones none. SRAM clock pins count as sinks
# of their tap but in neither group.
if {[llength $taps]} {
    puts "clock tree: $trunk_clock trunk of [llength $trunk_cells] fixed buffers from the port, [llength $taps] taps: $tap_names"
    puts $report ""
    puts $report [join {clock tap net tap_ns sinks registers sram_pins min_ns mean_ns max_ns gated gated_mean_ns free free_mean_ns
        gated_minus_free_ns leaf_nets leaf_mean_min_ns leaf_mean_max_ns leaf_spread_ns} \t]
    set empty {}
    set leaf_table {}
    set all_leaf_means {}
    set tap_arrivals {}
    foreach tap $taps {
        lassign $tap name x net output_pin
        set tap_arrival [get_property [get_pins -quiet $output_pin] arrival_max_rise]
        if {$tap_arrival eq "" || $tap_arrival eq "INF" || $tap_arrival eq "-INF"} {
            fail "no arrival at the trunk tap $output_pin"
        }
        lappend tap_arrivals $tap_arrival
        if {![dict exists $tap_sinks $name]} {
            lappend empty $name
            continue
        }
        set members [dict get $tap_sinks $name]
        set values [lmap member $members {lindex $member 2}]
        set gated [lmap member $members {
            expr {[lindex $member 1] ne "sram" && [lindex $member 4] ne "none" ? [lindex $member 2] : [continue]}
        }]
        set free [lmap member $members {expr {[lindex $member 1] eq "port" ? [lindex $member 2] : [continue]}}]
        set sram [llength [lmap member $members {expr {[lindex $member 1] eq "sram" ? 1 : [continue]}}]]

        # Group the tap's sinks by the net on their clock pins
        set leaves {}
        foreach member $members {
            lassign $member pin kind arrival leaf gate
            dict lappend leaves $leaf $arrival
            dict set leaf_gated $leaf [expr {$gate eq "none" ? "free" : "gated"}]
        }
        set leaf_means {}
        dict for {leaf arrivals} $leaves {
            lappend leaf_means [mean $arrivals]
            lappend leaf_table [list $name $leaf [dict get $leaf_gated $leaf] $arrivals]
        }
        lappend all_leaf_means {*}$leaf_means

        # Write the tap's line
        set gated_mean -
        set free_mean -
        set difference -
        if {[llength $gated]} {
            set gated_mean [format %.3f [mean $gated]]
        }
        if {[llength $free]} {
            set free_mean [format %.3f [mean $free]]
        }
        if {[llength $gated] && [llength $free]} {
            set difference [format %+.3f [expr {[mean $gated] - [mean $free]}]]
        }
        set leaf_low [tcl::mathfunc::min {*}$leaf_means]
        set leaf_high [tcl::mathfunc::max {*}$leaf_means]
        puts $report [format "%s\t%s\t%s\t%.3f\t%d\t%d\t%d\t%.3f\t%.3f\t%.3f\t%d\t%s\t%d\t%s\t%s\t%d\t%.3f\t%.3f\t%.3f" \
            $trunk_clock $name $net $tap_arrival [llength $values] [expr {[llength $values] - $sram}] $sram \
            [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values] \
            [llength $gated] $gated_mean [llength $free] $free_mean $difference \
            [llength $leaf_means] $leaf_low $leaf_high [expr {$leaf_high - $leaf_low}]]
        puts [format "clock tree: %s tap %s at %.3f ns, %d sinks (%d SRAM pins), least / mean / most %s" $trunk_clock $name \
            $tap_arrival [llength $values] $sram [spread_text $values]]
        puts "clock tree: $trunk_clock tap $name, [llength $gated] gated registers mean $gated_mean ns,\
            [llength $free] free mean $free_mean ns, gated against free $difference ns"
        puts [format "clock tree: %s tap %s, %d leaf nets, leaf means %.3f to %.3f ns, spread %.3f ns" $trunk_clock $name \
            [llength $leaf_means] $leaf_low $leaf_high [expr {$leaf_high - $leaf_low}]]
    }
    if {[llength $empty]} {
        fail "$trunk_clock trunk taps without sinks: $empty"
    }
    set tap_early [tcl::mathfunc::min {*}$tap_arrivals]
    set tap_late [tcl::mathfunc::max {*}$tap_arrivals]
    puts [format "clock tree: %s taps at %.3f to %.3f ns, %.3f ns apart" $trunk_clock $tap_early $tap_late \
        [expr {$tap_late - $tap_early}]]
    if {[dict exists $tap_sinks none]} {
        puts "clock tree: $trunk_clock [llength [dict get $tap_sinks none]] sinks reached through no tap"
    }
    set leaf_low [tcl::mathfunc::min {*}$all_leaf_means]
    set leaf_high [tcl::mathfunc::max {*}$all_leaf_means]
    puts [format "clock tree: %s all taps, %d leaf nets, leaf means %.3f to %.3f ns, spread %.3f ns" $trunk_clock \
        [llength $all_leaf_means] $leaf_low $leaf_high [expr {$leaf_high - $leaf_low}]]

    # Write each leaf net
    puts $report ""
    puts $report "clock\ttap\tleaf_net\tbranch\tsinks\tmin_ns\tmean_ns\tmax_ns"
    foreach leaf [lsort -index 1 $leaf_table] {
        lassign $leaf name net branch arrivals
        puts $report [format "%s\t%s\t%s\t%s\t%d\t%.3f\t%.3f\t%.3f" $trunk_clock $name [plain $net] $branch [llength $arrivals] \
            [tcl::mathfunc::min {*}$arrivals] [mean $arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }

    # Group the sinks behind each gate
    # A copy of a split gate is named after its original with _split and a number, and the original
    # keeps its name. A gate that clocks SRAM pins is a macro gate.
    set gate_sinks {}
    dict for {tap members} $tap_sinks {
        foreach member $members {
            lassign $member pin kind arrival leaf gate
            if {$gate eq "none"} continue
            dict lappend gate_sinks $gate [list $tap $kind $arrival]
        }
    }
    set gate_rows {}
    dict for {gate members} $gate_sinks {
        regsub {_split\d+$} $gate "" original
        if {"sram" in [lmap member $members {lindex $member 1}]} {
            set type macro
        } elseif {$original ne $gate || [$block findInst ${gate}_split1] ne "NULL"} {
            set type split
        } else {
            set type unsplit
        }
        set values [lmap member $members {lindex $member 2}]
        set clock_in [get_property [get_pins -quiet $gate/CLK] arrival_max_rise]
        if {$clock_in eq "" || $clock_in eq "INF" || $clock_in eq "-INF"} {
            fail "no arrival at the clock input of [plain $gate]"
        }
        lappend gate_rows [list [plain $gate] [plain $original] $type [lindex $members 0 0] [llength $values] [mean $values] \
            [tcl::mathfunc::max {*}$values] $clock_in]
    }

    # Write each gate, and sum up each type
    puts $report ""
    puts $report "clock\tgate\toriginal\ttype\ttap\tsinks\tmean_ns\tmax_ns\tclock_in_ns"
    foreach row [lsort -index 0 $gate_rows] {
        puts $report [format "%s\t%s\t%s\t%s\t%s\t%d\t%.3f\t%.3f\t%.3f" $trunk_clock {*}$row]
    }
    foreach type {split unsplit macro} {
        set group [lmap row $gate_rows {expr {[lindex $row 2] eq $type ? $row : [continue]}}]
        if {![llength $group]} continue
        set originals [llength [lsort -unique [lmap row $group {lindex $row 1}]]]
        set count [tcl::mathop::+ {*}[lmap row $group {lindex $row 4}]]
        set latest [lindex [lsort -real -decreasing -index 6 $group] 0]
        set noun [expr {$type eq "macro" ? "SRAM pins" : "registers"}]
        puts [format "clock tree: %s %s gates, %d cells of %d gates, %d %s, gate means %.3f to %.3f ns,\
            latest %.3f ns behind %s" $trunk_clock $type [llength $group] $originals $count $noun \
            [tcl::mathfunc::min {*}[lmap row $group {lindex $row 5}]] [tcl::mathfunc::max {*}[lmap row $group {lindex $row 5}]] \
            [lindex $latest 6] [lindex $latest 0]]
    }
}

# Count the cells from the port to each register
# Every buffer, inverter and gate on the path counts, the trunk's cells included.
foreach clock [lsort -unique [lmap row $rows {lindex $row 0}]] {
    set histogram {}
    set sram_counts {}
    foreach sink $sinks {
        lassign $sink name pin kind arrival leaf cells
        if {$name ne $clock} continue
        if {$kind eq "sram"} {
            lappend sram_counts [llength $cells]
        } else {
            dict incr histogram [llength $cells]
        }
    }
    foreach count [lsort -integer [dict keys $histogram]] {
        puts "clock tree: $clock $count cells from the port to [dict get $histogram $count] registers"
    }
    if {[llength $sram_counts]} {
        puts "clock tree: $clock [tcl::mathfunc::min {*}$sram_counts] to [tcl::mathfunc::max {*}$sram_counts] cells\
            from the port to [llength $sram_counts] SRAM clock pins"
    }
}

# Judge the sample clock against the specification's targets
# The port registers are those clocked from the port through buffers and inverters alone. A missed
# target is a figure of the report, not a failure of the script. A release may set its own target for
# the mean insertion.
set insertion_target [expr {[info exists ::env(CLOCK_INSERTION_TARGET)] && $::env(CLOCK_INSERTION_TARGET) ne "" ? $::env(CLOCK_INSERTION_TARGET) : 3.0}]
set spread_target 0.5
if {![dict exists $means $trunk_clock port]} {
    fail "$trunk_clock has no port registers to measure the mean insertion at"
}
set port_mean [dict get $means $trunk_clock port]
lassign [dict get $spreads $trunk_clock] sink_count spread
puts $report ""
puts $report "clock\ttarget\tfigure_ns\tlimit_ns\tresult"
foreach {target figure limit text} [list \
    port_register_mean $port_mean $insertion_target \
    "mean insertion at the port registers (clocked from the port through buffers and inverters alone)" \
    spread $spread $spread_target "spread over all $sink_count sinks (registers and SRAM clock pins)"] {
    set result [expr {$figure <= $limit ? "PASS" : "FAIL"}]
    puts $report [format "%s\t%s\t%.3f\t%.3f\t%s" $trunk_clock $target $figure $limit $result]
    puts [format "clock tree: target %s %s %.3f ns, at most %.1f ns, %s" $trunk_clock $text $figure $limit $result]
}

# Write every sink with its path
puts $report ""
puts $report "clock\tpin\tbranch\ttap\tleaf_net\tgate\tcells\tarrival_ns"
foreach sink [lsort -index 1 $sinks] {
    lassign $sink clock pin kind arrival leaf cells
    lassign [dict get $sink_places $pin] tap gate
    puts $report [format "%s\t%s\t%s\t%s\t%s\t%s\t%d\t%.3f" $clock $pin $kind $tap [plain $leaf] [plain $gate] \
        [llength $cells] $arrival]
}
close $report
report_clock_skew
