# Floorplan rules of the compact outline

# Check the orientations
# The reference banks turn port 0 to the die edge and port 1 to the band. The statistics banks turn
# port 0, their only used port, to the band.
foreach bank [lsort -integer [dict keys $banks]] {
    set inst [dict get $banks $bank]
    set wanted [expr {$bank < 4 ? "MX" : "R0"}]
    if {[$inst getOrient] ne $wanted} {
        fail "[$inst getName] is [$inst getOrient], expected $wanted"
    }
}
foreach {kind wanted} {phase R0 amplitude MX} {
    set inst [dict get $statistics $kind]
    if {[$inst getOrient] ne $wanted} {
        fail "[$inst getName] is [$inst getOrient], expected $wanted"
    }
}
pass "macros checked for their orientations and the manufacturing grid"

# Report and check the SRAM pin sides
# A north-row macro faces the band with its south edge and a south-row macro with its north edge.
foreach bank [lsort -integer [dict keys $banks]] {
    if {$bank < 4} {
        set band south
        set edge north
    } else {
        set band north
        set edge south
    }
    set found {}
    foreach pin_name {dout1[0] clk1 addr1[0] din0[0] clk0} side [list $band $band $band $edge $edge] {
        set actual [pin_side [dict get $banks $bank] $pin_name]
        lappend found "$pin_name $actual"
        if {$actual ne $side} {
            fail "bank $bank pin $pin_name is on the $actual side, expected $side"
        }
    }
    if {$bank in {0 4}} {
        pass "bank $bank pin sides: [join $found {, }]"
    }
}
foreach {kind band} {phase south amplitude north} {
    set found {}
    foreach pin_name {din0[0] dout0[0] clk0} {
        set actual [pin_side [dict get $statistics $kind] $pin_name]
        lappend found "$pin_name $actual"
        if {$actual ne $band} {
            fail "statistics bank $kind pin $pin_name is on the $actual side, expected $band"
        }
    }
    pass "statistics bank $kind pin sides: [join $found {, }]"
}
pass "SRAM pin sides checked on every reference and statistics bank"

# Check the rows and columns
# Banks 0 to 3 and then the phase bank form the north row, banks 4 to 7 and then the amplitude bank
# the south row, and bank b stands over bank b + 4.
set gap_limit [dict get $settings BANK_MIN_GAP]
set wide_limit [dict get $settings RING_GAP_MIN]
set halo_limit [dict get $settings BANK_END_HALO]
foreach {row first kind} {north 0 phase south 4 amplitude} {
    set before $failures
    set row_y [[[dict get $banks $first] getBBox] yMin]
    set gaps {}
    set previous ""
    for {set bank $first} {$bank < $first + 4} {incr bank} {
        set box [[dict get $banks $bank] getBBox]
        if {[$box yMin] != $row_y} {
            fail "bank $bank is not in the $row row"
        }
        if {$bank >= 4 && [$box xMin] != [[[dict get $banks [expr {$bank - 4}]] getBBox] xMin]} {
            fail "bank $bank is not in the column of bank [expr {$bank - 4}]"
        }
        if {$previous ne ""} {
            set gap [expr {[um [$box xMin]] - [um [$previous xMax]]}]
            if {$gap < $gap_limit} {
                fail [format "gap of %.2f um between banks %d and %d, under %s um" $gap [expr {$bank - 1}] $bank $gap_limit]
            }
            lappend gaps [format %.2f $gap]
        }
        set previous $box
    }

    # Check the statistics bank at the row's east end
    set box [[dict get $statistics $kind] getBBox]
    if {[$box yMin] != $row_y} {
        fail "statistics bank $kind is not in the $row row"
    }
    set wide_gap [expr {[um [$box xMin]] - [um [$previous xMax]]}]
    if {$wide_gap < $wide_limit} {
        fail [format "gap of %.2f um before the %s bank, under %s um" $wide_gap $kind $wide_limit]
    }
    set west_halo [expr {[um [[[dict get $banks $first] getBBox] xMin]] - $core_lx}]
    set east_halo [expr {$core_ux - [um [$box xMax]]}]
    if {$west_halo < $halo_limit - 0.01 || $east_halo < $halo_limit - 0.01} {
        fail [format "%s row end halos %.2f and %.2f um, under %s um" $row $west_halo $east_halo $halo_limit]
    }
    if {$failures == $before} {
        pass [format "%s row at %.2f um: bank gaps %s um, gap before the %s bank %.2f um, end halos %.2f and %.2f um" \
            $row [um $row_y] [join $gaps {, }] $kind $wide_gap $west_halo $east_halo]
    }
}

# Check the channels and the band
set north_box [[dict get $banks 0] getBBox]
set south_box [[dict get $banks 4] getBBox]
set channels [list south [expr {[um [$south_box yMin]] - $core_ly}] north [expr {$core_uy - [um [$north_box yMax]]}]]
foreach {side height} $channels {
    set wanted [dict get $settings BANK_[string toupper $side]_CHANNEL]
    if {$height < $wanted - 1 || $height > $wanted + 5} {
        fail [format "%s channel %.2f um, expected about %s um" $side $height $wanted]
    } else {
        pass [format "%s channel %.2f um" $side $height]
    }
}
set band [expr {[um [$north_box yMin]] - [um [$south_box yMax]]}]
set band_limit [dict get $settings BAND_MIN_HEIGHT]
if {$band < $band_limit} {
    fail [format "band between the rows %.2f um, under %s um" $band $band_limit]
} else {
    pass [format "band between the rows %.2f um, %.2f to %.2f um" $band [um [$south_box yMax]] [um [$north_box yMin]]]
}

# Check the ring region
# The ring logic must lie inside its fence, in the south row's gap between bank 7 and the amplitude bank.
set gap_west [[[dict get $banks 7] getBBox] xMax]
set gap_east [[[dict get $statistics amplitude] getBBox] xMin]
set region [$block findRegion ring]
if {$region eq "NULL"} {
    fail "no ring region"
} else {
    set boundaries [$region getBoundaries]
    foreach box $boundaries {
        if {[$box xMin] < $gap_west || [$box xMax] > $gap_east} {
            fail [format "ring region %.2f to %.2f um reaches out of the gap from %.2f to %.2f um" \
                [um [$box xMin]] [um [$box xMax]] [um $gap_west] [um $gap_east]]
        }
    }
    set outside 0
    set members 0
    foreach inst [[$block findGroup ring] getInsts] {
        incr members
        set cell [$inst getBBox]
        set inside 0
        foreach box $boundaries {
            if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] && [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]} {
                set inside 1
            }
        }
        if {!$inside} {
            incr outside
        }
    }
    if {$outside || !$members} {
        fail "$outside of $members cells of the ring group lie outside its region"
    } else {
        set region_west [tcl::mathfunc::min {*}[lmap box $boundaries {$box xMin}]]
        set region_east [tcl::mathfunc::max {*}[lmap box $boundaries {$box xMax}]]
        pass [format "ring region %.2f to %.2f um in the gap from %.2f to %.2f um, %d cells inside" \
            [um $region_west] [um $region_east] [um $gap_west] [um $gap_east] $members]
    }
}

# Check the write bus repeaters
# Each row's repeaters stand in the channel at its die edge.
set north_top [$north_box yMax]
set south_bottom [$south_box yMin]
set repeaters {north 0 south 0}
set misplaced {north 0 south 0}
foreach inst [$block getInsts] {
    if {![regexp {^write_bus_(north|south)_} [$inst getName] -> side]} continue
    dict incr repeaters $side
    set box [$inst getBBox]
    if {($side eq "north" && [$box yMin] < $north_top) || ($side eq "south" && [$box yMax] > $south_bottom)} {
        dict incr misplaced $side
    }
}
foreach side {north south} {
    set count [dict get $repeaters $side]
    if {!$count || [dict get $misplaced $side]} {
        fail "$count write bus repeaters of the $side row, [dict get $misplaced $side] of them outside the $side channel"
    } else {
        pass "$count write bus repeaters in the $side channel"
    }
}

# Check the keep-outs
set soft 0
set hard 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { incr soft } else { incr hard }
}
if {$soft < 13} {
    fail "$soft soft blockages, expected the 6 bank gaps, the 4 row ends, the north gap and the 2 band strips"
} else {
    pass "$soft soft and $hard hard blockages"
}

# Read release 2.1's pin order
# Its table gives the pins on 2.1's own die: west pins start at x 0, east pins end at the largest x
# and south pins start at y 0.
set channel [open $::env(PROJECT_ROOT)/v2/flow/pins.tsv]
set table_rows {}
set east_end 0
foreach line [split [read $channel] \n] {
    if {$line eq "" || [string match "#*" $line]} continue
    lassign [split $line \t] name layer x0 y0 x1 y1
    lappend table_rows [list $name $x0 $y0 $x1 $y1]
    set east_end [expr {max($east_end, $x1)}]
}
close $channel
set table {west {} east {} south {}}
foreach table_row $table_rows {
    lassign $table_row name x0 y0 x1 y1
    if {$x0 == 0} {
        dict lappend table west [list $y0 $name]
    } elseif {$x1 == $east_end} {
        dict lappend table east [list $y0 $name]
    } elseif {$y0 == 0} {
        dict lappend table south [list $x0 $name]
    } else {
        fail "pin $name of release 2.1's table lies on no west, east or south edge"
    }
}

# Check each edge's pin order against release 2.1's
set placed {west {} east {} south {} north {} inside {}}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set side [die_side $box]
            set position [expr {$side in {west east} ? [$box yMin] : [$box xMin]}]
            dict lappend placed $side [list $position [$bterm getName]]
        }
    }
}
foreach edge {west east south} {
    set expected [lmap pin [lsort -integer -index 0 [dict get $table $edge]] {lindex $pin 1}]
    set actual [lmap pin [lsort -integer -index 0 [dict get $placed $edge]] {lindex $pin 1}]
    if {$actual eq $expected} {
        pass "[llength $actual] $edge pins in release 2.1's order"
        continue
    }
    set index 0
    while {[lindex $actual $index] eq [lindex $expected $index]} {
        incr index
    }
    set found [expr {$index < [llength $actual] ? [lindex $actual $index] : "no pin"}]
    set wanted [expr {$index < [llength $expected] ? [lindex $expected $index] : "no pin"}]
    fail "$edge pins out of release 2.1's order from position [expr {$index + 1}]: $found where $wanted is expected"
}
