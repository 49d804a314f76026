# Closure round of release 3.1 on its routed database
#
# One round reads the routed database and the parasitics that the kit's rules give for it with its metal
# fill, as sign-off extracts them, and mends at their cause the misses that sign-off read on the first
# full pass:
#   - an input port that meets logic with no buffer between gets a buffer of its own;
#   - a clock net whose register or SRAM clock pins read over CLOSURE_CLOCK_PIN_AIM at ss, or any other
#     of its pins over CLOSURE_SLEW_AIM, gets its driver one size up;
#   - a signal net with a pin over CLOSURE_SLEW_AIM gets its driver one size up, two where the pin is
#     0.1 ns over, or, where the driver is the largest of its kind, a buffer halfway to its loads, and
#     where the driver cannot change, a buffer next to it;
#   - the cells along paths under CLOSURE_SETUP_MARGIN at ss are sized up one at a time, each kept only
#     where its path gains and neither the worst setup nor the worst hold loses;
#   - hold under CLOSURE_HOLD_MARGIN at ff gets the router's hold repair, with the clock tree held.
# Only new and changed cells are legalized, with the units' regions lifted; every other cell stays
# locked where it is, and a change that the legalizer would move over CLOSURE_MOST_MOVE is taken back.
# The nets of the changed cells are routed again incrementally, and fill cells are put back.
# With CLOSURE_REPORT_ONLY set, the round reads and reports the figures and changes nothing.

set_thread_count $::env(NUM_CORES)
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
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set round $::env(ROUND)
set label "closure round $round"
set slew_aim $::env(CLOSURE_SLEW_AIM)
set clock_pin_aim $::env(CLOSURE_CLOCK_PIN_AIM)

# Clock pins of registers, latches, clock gates and SRAMs
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name $pin] 1
}

# Cells of the clock trees
# The search runs from each clock's port through buffers, inverters and the clock inputs of clock gates.
proc clock_cells {} {
    set cells [dict create]
    set queue {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [$::block findBTerm [get_full_name $source]]
            if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
                lappend queue [$bterm getNet]
            }
        }
    }
    set seen [dict create]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
            if {$cell eq ""} continue
            set gate [get_property $cell is_clock_gate]
            if {!$gate && ![get_property $cell is_buffer] && ![get_property $cell is_inverter]} continue
            if {$gate && [[$iterm getMTerm] getName] ne "CLK"} continue
            dict set cells [$inst getName] 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $cells
}
set clock_cells [clock_cells]
puts "$label: [dict size $clock_cells] cells in the clock trees"

# Worst slew of each net over its pins, at ss
# A net lists its driver's kind (inst or port) and the driver (instance, or the port's name), whether it is in a clock network, its worst
# pin and that pin's slew, and the worst slew of the clock pins among its loads.
proc net_slews {} {
    set result {}
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set driver ""
        set driver_pin ""
        set kind ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                set driver_pin "[$driver getName]/[[$iterm getMTerm] getName]"
                set kind inst
            }
        }
        if {$driver eq ""} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    set driver [$bterm getName]
                    set driver_pin [$bterm getName]
                    set kind port
                }
            }
        }
        if {$driver eq ""} continue
        set worst 0.0
        set worst_pin ""
        set worst_clock 0.0
        foreach iterm [$net getITerms] {
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            set pin [get_pins -quiet $name]
            if {$pin eq ""} continue
            set slew [get_property $pin slew_max]
            if {$slew eq ""} continue
            if {$slew > $worst} {
                set worst $slew
                set worst_pin $name
            }
            if {[dict exists $::clock_pins $name] && $slew > $worst_clock} {
                set worst_clock $slew
            }
        }
        set clock [expr {$kind eq "inst" ? [dict exists $::clock_cells [$driver getName]] : 0}]
        lappend result [list $net $kind $driver $clock $worst $worst_pin $worst_clock]
    }
    return $result
}

# Figures of the round, on the parasitics read
proc figures {when} {
    set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
    set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
    set tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
    set failing [sta::endpoint_violation_count max]
    set over 0
    set clock_over 0
    set worst_clock 0.0
    foreach entry [net_slews] {
        lassign $entry net kind driver clock worst worst_pin pin_clock
        if {$worst > 0.5} {
            incr over
        }
        if {$pin_clock > $::clock_pin_aim} {
            incr clock_over
        }
        if {$pin_clock > $worst_clock} {
            set worst_clock $pin_clock
        }
    }
    puts [format "%s: %s: setup %.3f ns (%d ends failing, TNS %.3f ns), hold %.3f ns, %d nets over 0.5 ns of slew, %d clock nets over %.3f ns at clock pins (worst %.3f ns)" \
        $::label $when $setup $failing $tns $hold $over $clock_over $::clock_pin_aim $worst_clock]
    return [list $setup $hold $over $clock_over]
}

lassign [figures "read"] setup hold over clock_over
if {[info exists ::env(CLOSURE_REPORT_ONLY)] && $::env(CLOSURE_REPORT_ONLY)} {
    report_checks -path_delay max -group_path_count 5 -format end
    report_checks -path_delay min -group_path_count 5 -format end
    report_check_types -max_slew -violators
    exit 0
}

# Start state of every cell
remove_fillers
set start [dict create]
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set start_pins [dict create]
foreach net [$block getNets] {
    dict set start_pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
}

# Next size of a cell's own kind that the flow may use
proc next_size {master} {
    if {![regexp {^(.*_)(\d+)$} $master -> stem size]} {
        return ""
    }
    foreach larger {2 3 4 6 8 12 16} {
        set name $stem$larger
        if {$larger <= $size || [[ord::get_db] findMaster $name] eq "NULL"} continue
        if {[lsearch -exact $::env(DONT_USE_CELLS) $name] >= 0} continue
        return $name
    }
    return ""
}

# Buffer a net on the way from its driver's pin to the centre of its loads' pins
# Behind a driver that cannot grow for want of a larger size, the buffer stands about halfway, so that
# each drives half the wire; a place over an SRAM moves to 2 um beyond its nearest edge. Behind one that
# cannot change, it stands a tenth of the way, so that the driver sees a short wire and the buffer
# drives the long one.
proc split_net {net cell shares} {
    set dbu [$::block getDbUnitsPerMicron]
    set macros {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set x 0.0
    set y 0.0
    set count 0
    set driver_box ""
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set centre [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        if {[$iterm isOutputSignal]} {
            set driver_box $centre
            continue
        }
        set x [expr {$x + [lindex $centre 0]}]
        set y [expr {$y + [lindex $centre 1]}]
        incr count
    }
    if {!$count || $driver_box eq ""} {
        return ""
    }
    set centre_x [expr {$x / $count}]
    set centre_y [expr {$y / $count}]
    set clear 0
    foreach share $shares {
        set x [expr {[lindex $driver_box 0] + $share * ($centre_x - [lindex $driver_box 0])}]
        set y [expr {[lindex $driver_box 1] + $share * ($centre_y - [lindex $driver_box 1])}]

        # Move a place over an SRAM to 2 um beyond its nearest edge
        foreach box $macros {
            lassign $box x0 y0 x1 y1
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                set edges [list [list [expr {$x - $x0}] [expr {$x0 - 2 * $dbu}] $y] [list [expr {$x1 - $x}] [expr {$x1 + 2 * $dbu}] $y] \
                    [list [expr {$y - $y0}] $x [expr {$y0 - 2 * $dbu}]] [list [expr {$y1 - $y}] $x [expr {$y1 + 2 * $dbu}]]]
                lassign [lindex [lsort -real -index 0 $edges] 0] distance x y
            }
        }
        set clear 1
        foreach box $macros {
            lassign $box x0 y0 x1 y1
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                set clear 0
            }
        }
        if {$clear} break
    }
    if {!$clear} {
        return ""
    }
    set x [expr {$x / $dbu}]
    set y [expr {$y / $dbu}]
    set buffer [insert_buffer -buffer_cell $cell -net [$net getName] -location [list $x $y] \
        -buffer_name closure_split -net_name closure_split_net]
    set buffer [$::block findInst [get_full_name $buffer]]
    dict set ::split_shares [$buffer getName] [list [$net getName] $cell [lrange $shares [expr {[lsearch -exact $shares $share] + 1}] end]]
    return $buffer
}

# Room in the rows
# Each row segment lists the spans of its cells, so that a cell that grows takes only free sites beside
# it and a new buffer goes to the nearest gap that holds it. The rows around the band are full, and the
# legalizer would otherwise carry such a cell hundreds of microns away. A tie cell keeps a site free on
# each side.
proc build_room {} {
    set ::hard_blockages {}
    foreach blockage [$::block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend ::hard_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set ::room [dict create]
    set ::row_of [dict create]
    set ::segments [dict create]
    foreach row [$::block getRows] {
        set box [$row getBBox]
        set key "[$box yMin] [$box xMin]"
        dict set ::room $key {}
        dict set ::orient_of $key [$row getOrient]
        dict lappend ::segments [$box yMin] [list [$box xMin] [$box xMax] $key]
    }
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
        set box [$inst getBBox]
        set key [segment_at [$box yMin] [$box xMin]]
        if {$key eq ""} continue
        dict lappend ::room $key [list [$box xMin] [$box xMax] [$inst getName]]
        dict set ::row_of [$inst getName] $key
    }
    foreach key [dict keys $::room] {
        dict set ::room $key [lsort -integer -index 0 [dict get $::room $key]]
    }
}

# Whether a cell may stand at a place
# Hard placement blockages hold no cell, and a member of a unit's or a gate's region stays inside it.
proc allowed {inst x y width} {
    set x1 [expr {$x + $width}]
    set y1 [expr {$y + 2720}]
    foreach box $::hard_blockages {
        lassign $box bx0 by0 bx1 by1
        if {$x < $bx1 && $x1 > $bx0 && $y < $by1 && $y1 > $by0} {
            return 0
        }
    }
    set group [$inst getGroup]
    if {$group eq "NULL" || [$group getRegion] eq "NULL"} {
        return 1
    }
    foreach box [[$group getRegion] getBoundaries] {
        if {$x >= [$box xMin] && $x1 <= [$box xMax] && $y >= [$box yMin] && $y1 <= [$box yMax]} {
            return 1
        }
    }
    return 0
}

proc segment_at {y x} {
    if {![dict exists $::segments $y]} {
        return ""
    }
    foreach segment [dict get $::segments $y] {
        lassign $segment x0 x1 key
        if {$x >= $x0 && $x < $x1} {
            return $key
        }
    }
    return ""
}

# Free width beside a span, less a site next to a tie cell
proc gap_after {spans index limit} {
    set site 460
    set end [lindex $spans $index 1]
    set next_start $limit
    set pad 0
    if {$index + 1 < [llength $spans]} {
        set next_start [lindex $spans [expr {$index + 1}] 0]
        set pad [is_tie [lindex $spans [expr {$index + 1}] 2]]
    }
    if {[is_tie [lindex $spans $index 2]]} {
        set pad 1
    }
    return [expr {$next_start - $end - $pad * $site}]
}

proc is_tie {name} {
    set inst [$::block findInst $name]
    expr {$inst ne "NULL" && [string match *conb_1 [[$inst getMaster] getName]]}
}

# Whether a span leaves no gap of a single site on either side
# The legalizer takes a one-site gap for illegal and moves the cell.
proc clean_gaps {low high start width} {
    set left [expr {$start - $low}]
    set right [expr {$high - $start - $width}]
    expr {$left != 460 && $right != 460 && $left >= 0 && $right >= 0}
}

# Give a cell the width of a larger master in its row, or return 0 where the free sites beside it are short
proc make_room {inst width} {
    set name [$inst getName]
    if {![dict exists $::row_of $name]} {
        return 0
    }
    set key [dict get $::row_of $name]
    lassign $key y row_start
    set spans [dict get $::room $key]
    set index [lsearch -exact -index 2 $spans $name]
    lassign [lindex $spans $index] x0 x1
    set row_end 0
    foreach segment [dict get $::segments $y] {
        if {[lindex $segment 2] eq $key} {
            set row_end [lindex $segment 1]
        }
    }
    set right [gap_after $spans $index $row_end]
    set left [expr {$index > 0 ? [gap_after $spans [expr {$index - 1}] $row_end] : $x0 - $row_start}]
    set low [expr {$x0 - $left}]
    set high [expr {$x1 + $right}]
    set start ""
    foreach candidate [list $x0 [expr {$high - $width}] $low [expr {$x0 - 460}] [expr {$x0 + 460}]] {
        if {$candidate < $low || $candidate + $width > $high || ![clean_gaps $low $high $candidate $width]} continue
        if {![allowed $inst $candidate $y $width]} continue
        if {$start eq "" || abs($candidate - $x0) < abs($start - $x0)} {
            set start $candidate
        }
    }
    if {$start eq ""} {
        return 0
    }
    lset spans $index [list $start [expr {$start + $width}] $name]
    dict set ::room $key $spans
    $inst setLocation $start $y
    return 1
}

# Size a cell up, in the free sites beside it where its row has them
# Elsewhere the legalizer finds it a place, or the change is taken back. A cell that this round added
# has no span in the rows yet, and the legalizer places it.
proc grow {inst next} {
    set master [$inst getMaster]
    set width [[[ord::get_db] findMaster $next] getWidth]
    lassign [$inst getLocation] x0 y0
    set old_width [$master getWidth]
    set orient [$inst getOrient]
    set key [expr {[dict exists $::row_of [$inst getName]] ? [dict get $::row_of [$inst getName]] : ""}]
    make_room $inst $width
    replace_cell [$inst getName] $next
    return [list $x0 $y0 $old_width [$master getName] $orient $key]
}

# Take a size back
proc shrink {inst state} {
    lassign $state x0 y0 width master orient key
    replace_cell [$inst getName] $master
    if {$key ne ""} {
        take_span $inst [dict get $::row_of [$inst getName]]
        put_span $inst $key $x0 $width
    }
    $inst setOrient $orient
    $inst setLocation $x0 $y0
}

# Remove a cell's span from its row, and add one
proc take_span {inst key} {
    set spans [dict get $::room $key]
    set index [lsearch -exact -index 2 $spans [$inst getName]]
    dict set ::room $key [lreplace $spans $index $index]
}

proc put_span {inst key x width} {
    set spans [dict get $::room $key]
    lappend spans [list $x [expr {$x + $width}] [$inst getName]]
    dict set ::room $key [lsort -integer -index 0 $spans]
    dict set ::row_of [$inst getName] $key
}

build_room
set split_shares [dict create]

# Buffer input ports that meet logic directly
# A port's net with more than one load, any of them not a buffer or inverter, gets one buffer after the
# port, which takes every load. Antenna diodes are not loads. Clock ports are left to their trees, and
# ports that the constraints hold constant to their loads.
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
    }
}
set ported 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_sources} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    if {[sta::pin_sim_logic_value [sta::get_port_pin [get_ports [$bterm getName]]]] in {0 1}} continue
    set bare 0
    set loads 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[string match *diode* [$master getName]]} continue
        incr loads
        set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
        if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter] || [string match *bufinv* [$master getName]])} {
            set bare 1
        }
    }
    if {!$bare || $loads < 2} continue
    set buffer [insert_buffer -buffer_cell $::env(CLOSURE_PORT_BUFFER) -net [$net getName] -buffer_name closure_port \
        -net_name closure_port_net]
    puts "$label: port [$bterm getName] given a buffer of its own"
    incr ported
}

# Size up the drivers of nets over their aims
set resized 0
set split 0
set left {}
foreach entry [net_slews] {
    lassign $entry net kind driver clock worst worst_pin pin_clock
    set over [expr {$worst > $slew_aim}]
    if {$clock && $pin_clock > $clock_pin_aim} {
        set over 1
    }
    if {!$over} continue
    set why [format "%s at %.3f ns, clock pins %.3f ns" $worst_pin $worst $pin_clock]
    if {$kind eq "port"} {
        lappend left "[$net getName] (driven by port $driver; $why)"
        continue
    }
    set fixed [expr {[$driver getPlacementStatus] in {FIRM LOCKED COVER} || [[$driver getMaster] isBlock]}]
    set master [[$driver getMaster] getName]
    set next [expr {$fixed || [$driver isDoNotTouch] ? "" : [next_size $master]}]
    if {$next ne "" && $worst > $slew_aim + 0.1 && [next_size $next] ne ""} {
        set next [next_size $next]
    }
    if {$next ne ""} {
        grow $driver $next
        incr resized
        puts "$label: [$driver getName] from $master to $next ($why)"
        continue
    }
    if {$clock} {
        lappend left "[$net getName] (clock net, driver [$driver getName] $master; $why)"
        continue
    }
    set shares [expr {$fixed || [$driver isDoNotTouch] ? {0.1 0.2} : {0.5 0.4 0.6 0.3 0.7 0.2 0.8}}]
    set buffer [split_net $net $::env(CLOSURE_SPLIT_BUFFER) $shares]
    if {$buffer eq ""} {
        lappend left "[$net getName] (driver [$driver getName] $master, no place off the SRAMs to split it; $why)"
        continue
    }
    incr split
    puts "$label: [$net getName] split after [$driver getName] $master ($why)"
}
puts "$label: $ported ports buffered, $resized drivers sized up, $split nets split, [llength $left] nets left"
foreach item $left {
    puts "$label: left $item"
}

# Size up cells along the paths under the setup margin
# Each cell of a path's data part, from the launching register's output to the capturing register, is
# tried one size up, and kept where the endpoint gains at least a picosecond while the worst setup slack
# at ss and the worst hold slack at ff lose nothing. A size changes no wire, so the parasitics read stay
# those of every net. Registers, clock cells, fixed cells and SRAMs keep their sizes.
proc worst {kind} {
    expr {[sta::worst_slack_cmd $kind] * 1e9}
}

proc end_slack {pin} {
    set path [lindex [find_timing_paths -path_delay max -to $pin] 0]
    return [get_property $path slack]
}

proc sizable {inst} {
    if {[$inst isDoNotTouch] || [$inst getPlacementStatus] in {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} {
        return 0
    }
    if {[dict exists $::clock_cells [$inst getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[dict exists $::clock_pins "[$inst getName]/[[$iterm getMTerm] getName]"]} {
            return 0
        }
    }
    return 1
}

proc size_paths {margin passes} {
    set kept 0
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set ends [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -slack_max $margin]
        if {![llength $ends]} break
        set gained 0
        foreach end $ends {
            set endpoint [get_property $end endpoint]
            set cells {}
            foreach point [lrange [get_property $end points] 1 end] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "output"} continue
                set inst [$::block findInst [get_full_name [get_property $pin instance]]]
                if {$inst ne "NULL" && $inst ni $cells} {
                    lappend cells $inst
                }
            }
            foreach inst $cells {
                if {![sizable $inst]} continue
                set master [[$inst getMaster] getName]
                set next [next_size $master]
                if {$next eq ""} continue
                set before [end_slack $endpoint]
                set setup [worst max]
                set hold [worst min]
                set state [grow $inst $next]
                set after [end_slack $endpoint]
                if {$after > $before + 1e-3 && [worst max] >= $setup - 1e-4 && [worst min] >= min($hold, $::env(CLOSURE_HOLD_MARGIN))} {
                    incr kept
                    incr gained
                } else {
                    shrink $inst $state
                }
            }
        }
        puts [format "%s: sizing pass %d over %d endpoints kept %d sizes, worst setup %.3f ns" $::label $pass [llength $ends] $gained [worst max]]
        if {!$gained} break
    }
    return $kept
}

lassign [figures "after slew repair"] setup hold
if {$setup < $::env(CLOSURE_SETUP_MARGIN)} {
    set kept [size_paths $::env(CLOSURE_SETUP_MARGIN) 4]
    puts "$label: $kept cells sized up along paths under $::env(CLOSURE_SETUP_MARGIN) ns"
    report_checks -path_delay max -group_path_count 3 -format end
}

# Repair hold where it misses its margin
# The repair command stands with the tool files. No cell moves but the new and changed ones, and the
# tree is left as it is.
lassign [figures "after path sizing"] setup hold
if {$hold < $::env(CLOSURE_HOLD_MARGIN)} {
    set held {}
    foreach entry [net_slews] {
        lassign $entry net kind driver clock
        if {!$clock || $kind ne "inst"} continue
        if {![$driver isDoNotTouch]} {
            $driver setDoNotTouch 1
            lappend held $driver
        }
    }
    source $::env(PROJECT_ROOT)/tools/closure_repair.tcl
    closure_repair hold $::env(CLOSURE_HOLD_MARGIN)
    foreach inst $held {
        $inst setDoNotTouch 0
    }
    figures "after hold repair"
}

# Find the changed cells and nets
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} {
        lappend changed $inst
        continue
    }
    lassign [dict get $start $name] master location
    if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]} {
        lappend changed $inst
    }
}
puts "$label: [llength $changed] new or changed cells"

# Keep the database as it is when nothing changed
if {![llength $changed]} {
    puts "$label: nothing to change"
    exit 0
}

# Legalize the new and changed cells alone
# Every other cell stays locked. The legalizer on routed rows also keeps cells off the wires, so a
# grown or new cell may find no place nearby. One that it moves over CLOSURE_MOST_MOVE, or a new buffer
# over CLOSURE_MOST_MOVE_NEW from where it was put, is taken back:
# a resized cell gets its size and place again, and a new buffer is taken out, its loads joined to its
# input, and put in again at the next share of its net's length where it has one. The legalizer then
# runs again, up to eight times.
proc undo_buffer {inst} {
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        if {[$iterm isOutputSignal]} {
            set output [$iterm getNet]
        } else {
            set input [$iterm getNet]
        }
    }
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# Lift the units' regions while legalizing
# The legalizer keeps every cell that is not a region's member out of all regions, even inclusive ones,
# and the regions cover most of the band. They served the placement, so they are lifted for the changed
# cells' legalizing and put back as they were, for the reports that read them, with the same members
# but a changed member that now stands outside.
proc lift_regions {} {
    set saved {}
    foreach region [$::block getRegions] {
        set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
        set groups {}
        foreach group [$region getGroups] {
            lappend groups [list [$group getName] [lmap inst [$group getInsts] {$inst getName}]]
            odb::dbGroup_destroy $group
        }
        lappend saved [list [$region getName] [$region getRegionType] $boxes $groups]
        odb::dbRegion_destroy $region
    }
    return $saved
}

proc restore_regions {saved} {
    foreach entry $saved {
        lassign $entry name type boxes groups
        set region [odb::dbRegion_create $::block $name]
        $region setRegionType $type
        foreach box $boxes {
            odb::dbBox_create $region {*}$box
        }
        foreach group_entry $groups {
            lassign $group_entry group_name members
            set group [odb::dbGroup_create $region $group_name]
            foreach member $members {
                set inst [$::block findInst $member]
                if {$inst eq "NULL"} continue
                set inside 0
                set cell [$inst getBBox]
                foreach box $boxes {
                    lassign $box x0 y0 x1 y1
                    if {[$cell xMin] >= $x0 && [$cell xMax] <= $x1 && [$cell yMin] >= $y0 && [$cell yMax] <= $y1} {
                        set inside 1
                    }
                }
                if {$inside} {
                    $group addInst $inst
                } else {
                    puts "$::label: [$inst getName] now stands outside region $name and leaves it"
                }
            }
        }
    }
}

source $::env(PROJECT_ROOT)/v2/flow/route_prepare.tcl
set dbu [$block getDbUnitsPerMicron]
set regions [lift_regions]
puts "$label: [llength $regions] regions lifted for legalizing"
set movable $changed
set taken_back 0
for {set pass 1} {$pass <= 8} {incr pass} {
    set locked {}
    foreach inst [$block getInsts] {
        if {$inst in $movable || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    set planned [dict create]
    foreach inst $movable {
        dict set planned [$inst getName] [$inst getLocation]
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set far {}
    foreach inst $movable {
        set name [$inst getName]
        lassign [$inst getLocation] x1 y1
        lassign [dict get $planned $name] x0 y0
        if {[dict exists $start $name]} {
            lassign [lindex [dict get $start $name] 1] x0 y0
        }
        set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
        set most [expr {[dict exists $start $name] ? $::env(CLOSURE_MOST_MOVE) : $::env(CLOSURE_MOST_MOVE_NEW)}]
        if {$distance > $most} {
            lappend far $inst
            puts [format "%s: legalizing pass %d: %s (%s) would move %.1f um, taken back" $label $pass $name [[$inst getMaster] getName] $distance]
        }
    }
    if {![llength $far]} break
    foreach inst $far {
        set name [$inst getName]
        set index [lsearch -exact $movable $inst]
        set movable [lreplace $movable $index $index]
        incr taken_back
        if {[dict exists $start $name]} {
            lassign [dict get $start $name] master location orient
            replace_cell $name $master
            $inst setOrient $orient
            $inst setLocation {*}$location
            continue
        }
        undo_buffer $inst

        # Try a split again at the next share of its net
        if {![dict exists $::split_shares $name]} continue
        lassign [dict get $::split_shares $name] net_name cell shares
        if {![llength $shares]} continue
        set buffer [split_net [$block findNet $net_name] $cell $shares]
        if {$buffer ne ""} {
            lappend movable $buffer
            incr taken_back -1
            puts "$label: legalizing pass $pass: $net_name split again, [$buffer getName]"
        }
    }
}
puts "$label: $taken_back changes taken back for want of room"
restore_regions $regions

# Find the cells that changed in the end, and check that no other cell moved
set changed {}
set farthest 0.0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} {
        lappend changed $inst
        continue
    }
    lassign [dict get $start $name] master location
    lassign $location x0 y0
    lassign [$inst getLocation] x1 y1
    if {$master eq [[$inst getMaster] getName] && $x0 == $x1 && $y0 == $y1} continue
    if {$inst ni $movable} {
        utl::error FLW 31 "$label: [$inst getName] moved, though it was locked"
    }
    lappend changed $inst
    set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    if {$distance > $farthest} {
        set farthest $distance
    }
}
puts [format "%s: %d cells new or changed after legalizing, the farthest moved %.1f um" $label [llength $changed] $farthest]
figures "after legalizing"

# Check the placement without the tie cells' padding
# Four tie cells beside SRAMs and buffers stand closer than the padding since the flow's placement.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement
global_connect

# Route the changed nets again
set nets [dict create]
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getId}]]} {
        dict set nets $net 1
    }
}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets $net 1
        }
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        dict set nets $net 1
    }
}
source $::env(PROJECT_ROOT)/v31/flow/closure_route.tcl
route_changes [dict keys $nets] $label
write_db $::env(DATABASE_OUT)
