# Trunk of the sample clock

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)]
if {$trunk_master eq "NULL"} {
    utl::error FLW 320 "no trunk cell $::env(CLOCK_TRUNK_CELL)"
}
set stage [expr {round($::clock_trunk_stage_um * $dbu)}]

# Find the clock pin and the sinks of its net
set port [$block findBTerm $::clock_root_net]
set root_net [$port getNet]
set pin_box [$port getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set sinks [$root_net getITerms]
if {![llength $sinks]} {
    utl::error FLW 321 "the clock net $::clock_root_net has no sinks"
}
set sink_x [lmap sink $sinks {expr {([[[$sink getInst] getBBox] xMin] + [[[$sink getInst] getBBox] xMax]) / 2}}]
set west [tcl::mathfunc::min {*}$sink_x]
set east [tcl::mathfunc::max {*}$sink_x]

# Find the band's middle between the SRAM rows
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set band_south [$core yMin]
set band_north [$core yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] > $middle} {
        set band_north [expr {min($band_north, [$box yMin])}]
    } elseif {[$box yMax] < $middle} {
        set band_south [expr {max($band_south, [$box yMax])}]
    }
}
set trunk_y [expr {[$core yMin] + (($band_south + $band_north) / 2 - [$core yMin]) / $row_height * $row_height}]

# Columns of the sinks' spread, one tap each
# The taps stand at the columns' centres, and the H-tree's nodes at the centres of each pair of
# columns, so every path from the centre to a tap has the same length and the same cells.
set taps $::env(CLOCK_TAPS)
set levels [expr {int(round(log($taps) / log(2)))}]
if {(1 << $levels) != $taps} {
    utl::error FLW 322 "the trunk needs a power of two taps, not $taps"
}
set column [expr {double($east - $west) / $taps}]

# Find the legal place nearest a point for a cell of a master, with the row's orientation
# The place must lie on a row and clear of fixed cells, such as the taps, and of hard blockages, so
# that the cell can be fixed there and the legalizer moves the movable cells around it.
proc legal_spot {block master x y} {
    set reach [expr {100 * [$block getDbUnitsPerMicron]}]
    set width [$master getWidth]
    set height [$master getHeight]
    set obstacles {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMax] < $x - $reach || [$box xMin] > $x + $reach || [$box yMax] < $y - $reach || [$box yMin] > $y + $reach} continue
        if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER} && [[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {abs([$box yMin] - $y) <= 4 * $height} {
            lappend rows [list [expr {abs([$box yMin] - $y)}] [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] \
                [$row getOrient]]
        }
    }
    for {set step 0} {$step < 400} {incr step} {
        foreach sign {1 -1} {
            foreach row [lsort -integer -index 0 $rows] {
                lassign $row - row_y row_left row_right site_width orient
                set left [expr {$row_left + int(round(double($x - $width / 2 - $row_left) / $site_width + $sign * $step)) * $site_width}]
                if {$left < $row_left || $left + $width > $row_right} continue
                set clear 1
                foreach box $obstacles {
                    lassign $box x0 y0 x1 y1
                    if {$left < $x1 && $left + $width > $x0 && $row_y < $y1 && $row_y + $height > $y0} {
                        set clear 0
                        break
                    }
                }
                if {$clear} {
                    return [list $left $row_y $orient]
                }
            }
        }
    }
    utl::error FLW 324 "no legal place for a [$master getName] near ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um"
}

# Place a trunk cell and wire its output to a new net
# The cell is fixed at the legal place nearest its point.
proc trunk_cell {block master name x y input_net} {
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm A] connect $input_net
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    lassign [legal_spot $block $master $x $y] x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend ::clock_trunk_cells $inst
    lappend ::clock_trunk_nets $net
    puts [format "clock trunk: %s at (%.1f, %.1f) um" $name [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    return $net
}

# Detach the sinks from the pin's net
foreach sink $sinks {
    $sink disconnect
}

# Root at the pin, and repeaters along the band's middle to the centre
set ::clock_trunk_cells {}
set ::clock_trunk_nets {}
set centre_x [expr {($west + $east) / 2}]
set root_y [expr {[$core yMin] + ($pin_y - [$core yMin]) / $row_height * $row_height}]
set net [trunk_cell $block $trunk_master clk_trunk_root [expr {[$core xMin] + 2 * $row_height}] $root_y $root_net]
set run [expr {$centre_x - [$core xMin] + abs($trunk_y - $root_y)}]
set repeaters [expr {max(0, int(round(double($run) / $stage)) - 1)}]
for {set index 1} {$index <= $repeaters} {incr index} {
    set x [expr {[$core xMin] + $index * ($centre_x - [$core xMin]) / ($repeaters + 1)}]
    set net [trunk_cell $block $trunk_master clk_trunk_repeater_$index $x $trunk_y $net]
}

# Branches of the H-tree, level by level, down to the taps
# The centre has one cell for each half, so that no cell drives both halves' wires. Each later cell
# stands at the centre of its span and drives the centres of the span's two halves, and the cells of
# the last level are the taps.
set width [expr {double($east - $west)}]
set pending {}
foreach side {west east} sign {-1 1} {
    set centre_net [trunk_cell $block $trunk_master clk_trunk_centre_$side $centre_x $trunk_y $net]
    lappend pending [list $centre_net [expr {$centre_x + $sign * $width / 4.0}] [expr {$width / 2.0}]]
}
set tap_nets {}
for {set level 1} {$level <= $levels} {incr level} {
    set next {}
    set index 0
    foreach item $pending {
        lassign $item input x span
        if {$level == $levels} {
            set name clk_trunk_tap_[llength $tap_nets]
        } else {
            set name clk_trunk_branch_${level}_$index
        }
        set output [trunk_cell $block $trunk_master $name [expr {round($x)}] $trunk_y $input]
        if {$level == $levels} {
            lappend tap_nets $output
        }
        foreach sign {-1 1} {
            lappend next [list $output [expr {$x + $sign * $span / 4.0}] [expr {$span / 2.0}]]
        }
        incr index
    }
    set pending $next
}
set ::clock_tap_nets $tap_nets

# Give each sink to the tap of its column
set counts [lrepeat $taps 0]
foreach sink $sinks x $sink_x {
    set tap [expr {min($taps - 1, int(($x - $west) / $column))}]
    $sink connect [lindex $tap_nets $tap]
    lset counts $tap [expr {[lindex $counts $tap] + 1}]
}
foreach net $tap_nets count $counts {
    puts "clock trunk: [$net getName] takes $count sinks"
}
global_connect

# Record the trunk, to compare it after each later step
proc trunk_state {} {
    set block [ord::get_db_block]
    set state {}
    foreach name $::clock_trunk_names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend state [list $name missing]
            continue
        }
        lappend state [list $name [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            # A tap's loads are the leaf tree's, which the builder makes
            if {[$net getName] in $::clock_tap_names} {
                lappend state [list [[$iterm getMTerm] getName] [$net getName]]
                continue
            }
            set pins [lsort [lmap other [$net getITerms] {string cat [[$other getInst] getName] / [[$other getMTerm] getName]}]]
            lappend state [list [[$iterm getMTerm] getName] [$net getName] $pins]
        }
    }
    return $state
}

proc check_trunk {step} {
    set now [trunk_state]
    if {$now ne $::clock_trunk_state} {
        foreach before $::clock_trunk_state after $now {
            if {$before ne $after} {
                puts "clock trunk: before $step: $before"
                puts "clock trunk: after $step: $after"
                break
            }
        }
        utl::error FLW 323 "the trunk changed in $step"
    }
    puts "clock trunk: [llength $::clock_trunk_names] cells and their nets unchanged after $step"
}
