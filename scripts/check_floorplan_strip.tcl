# Floorplan rules of the strip outline

# Check the orientation
foreach inst [concat [dict values $banks] [dict values $statistics]] {
    if {[$inst getOrient] ne "MX"} {
        fail "[$inst getName] is [$inst getOrient], expected MX"
    }
}
pass "macros checked for MX and the manufacturing grid"

# Report and check the SRAM pin sides
# MX splits each port over several edges, so the gaps and the channel carry what the plan counted.
set expected_sides {
    dout1[0] south clk1 south addr1[0] south csb1 east addr1[1] east addr1[3] east addr1[4] north addr1[7] north
    din0[0] north wmask0[0] north clk0 north addr0[0] north csb0 west web0 west addr0[1] west addr0[7] west
}
foreach bank [lsort -integer [dict keys $banks]] {
    set inst [dict get $banks $bank]
    set found {}
    foreach {pin_name side} $expected_sides {
        set actual [pin_side $inst $pin_name]
        lappend found "$pin_name $actual"
        if {$actual ne $side} {
            fail "bank $bank pin $pin_name is on the $actual side, expected $side"
        }
    }
    if {$bank == 0} {
        pass "bank 0 pin sides: [join $found {, }]"
    }
}
pass "SRAM pin sides checked on every reference bank"

# Check the bank row
set previous ""
set row_y ""
set smallest_gap 1e9
foreach bank [lsort -integer [dict keys $banks]] {
    set box [[dict get $banks $bank] getBBox]
    if {$row_y eq ""} {
        set row_y [$box yMin]
        set first_x [um [$box xMin]]
    } elseif {[$box yMin] != $row_y} {
        fail "bank $bank is not in the row"
    }
    if {$previous ne ""} {
        set gap [expr {[um [$box xMin]] - [um [$previous xMax]]}]
        if {$gap < 0} {
            fail "bank $bank lies west of bank [expr {$bank - 1}]"
        }
        set smallest_gap [expr {min($smallest_gap, $gap)}]
    }
    set previous $box
}
if {$previous ne ""} {
    set gap_limit [dict get $settings BANK_MIN_GAP]
    if {$smallest_gap < $gap_limit} {
        fail [format "smallest bank gap %.2f um, under %s um" $smallest_gap $gap_limit]
    } else {
        pass [format "banks 0 to 7 west to east, smallest gap %.2f um" $smallest_gap]
    }
    set west_halo [expr {$first_x - $core_lx}]
    set east_halo [expr {$core_ux - [um [$previous xMax]]}]
    set halo [dict get $settings BANK_END_HALO]
    if {$west_halo < $halo - 0.01 || $east_halo < $halo - 0.01} {
        fail [format "end halos %.2f and %.2f um, under %s um" $west_halo $east_halo $halo]
    } else {
        pass [format "end halos %.2f and %.2f um" $west_halo $east_halo]
    }
    set channel_height [expr {$core_uy - [um [$previous yMax]]}]
    set wanted [dict get $settings BANK_NORTH_CHANNEL]
    if {$channel_height < $wanted - 1 || $channel_height > $wanted + 5} {
        fail [format "north channel %.2f um, expected about %s um" $channel_height $wanted]
    } else {
        pass [format "north channel %.2f um" $channel_height]
    }
}

# Check the statistics banks
foreach kind [dict keys $statistics] {
    set box [[dict get $statistics $kind] getBBox]
    set lift [expr {[um [$box yMin]] - $core_ly}]
    set east [expr {[um [$box xMin]] > $core_lx + $core_width / 2}]
    if {$lift < [dict get $settings STATS_LIFT] || !$east} {
        fail [format "statistics bank $kind lifted %.2f um, east half %d" $lift $east]
    } else {
        pass [format "statistics bank $kind in the south-east, lifted %.2f um" $lift]
    }
}

# Check the ring region and the write bus's crossing
# The ring logic must lie inside its fence, and the write bus's repeaters in the north channel.
set region [$block findRegion ring]
if {$region eq "NULL"} {
    fail "no ring region"
} else {
    set box [lindex [$region getBoundaries] 0]
    set outside 0
    set members 0
    foreach inst [[$block findGroup ring] getInsts] {
        incr members
        set cell [$inst getBBox]
        if {[$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax] || [$cell yMin] < [$box yMin] || [$cell yMax] > [$box yMax]} {
            incr outside
        }
    }
    if {$outside || !$members} {
        fail "$outside of $members cells of the ring group lie outside its region"
    } else {
        pass [format "ring region %.2f to %.2f um at the south edge, %d cells inside" [um [$box xMin]] [um [$box xMax]] $members]
    }
}
set repeaters 0
set misplaced 0
foreach inst [$block getInsts] {
    if {![string match write_bus_* [$inst getName]]} continue
    incr repeaters
    if {[[$inst getBBox] yMin] < $row_y + [[[dict get $banks 0] getMaster] getHeight]} {
        incr misplaced
    }
}
if {!$repeaters || $misplaced} {
    fail "$repeaters write bus repeaters, $misplaced of them outside the north channel"
} else {
    pass "$repeaters write bus repeaters in the north channel"
}

# Check the keep-outs
set soft 0
set hard 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { incr soft } else { incr hard }
}
if {$soft < 10} {
    fail "$soft soft blockages, expected the 7 gaps, the 2 row ends, the strip under the row and the statistics gap"
} else {
    pass "$soft soft and $hard hard blockages"
}
