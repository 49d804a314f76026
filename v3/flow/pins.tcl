# Pins of the compact outline

# Read release 2.1's pins and their order along each edge
# Release 3.0 keeps 2.1's pin sides and the order along each edge, and each pin's layer and shape.
# The table gives 2.1's rectangles on its own die, whose west edge is at 0, east edge at its width
# and south edge at 0.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set table [open $::env(PIN_ORDER_TABLE)]
set edges {west {} east {} south {}}
set east_edge 0
set rows {}
while {[gets $table line] >= 0} {
    if {[string match "#*" $line]} continue
    lappend rows [split $line "\t"]
    set east_edge [expr {max($east_edge, [lindex $line 4])}]
}
close $table
foreach row $rows {
    lassign $row name layer x0 y0 x1 y1
    if {$x0 == 0} {
        dict lappend edges west [list $y0 $name $layer [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    } elseif {$x1 == $east_edge} {
        dict lappend edges east [list $y0 $name $layer [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    } elseif {$y0 == 0} {
        dict lappend edges south [list $x0 $name $layer [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    } else {
        utl::error FLW 52 "pin $name of the order table lies on no west, east or south edge"
    }
}

# Find the band and the ring gap
# Samples and results enter and leave the band between the rows, and the ring, test and scan pins
# stand under the wide gap of the south row, where the ring logic is.
source $::env(PROJECT_ROOT)/v3/flow/rows.tcl
lassign [bank_rows] south_y north_y height
set margin $::env(PIN_BAND_MARGIN)
set band_low [expr {round(($south_y + $height + $margin) * $dbu)}]
set band_high [expr {round(($north_y - $margin) * $dbu)}]
set master [[ord::get_db] findMaster $::env(SRAM_MASTER)]
set width [expr {double([$master getWidth]) / $dbu}]
set core [$block getCoreArea]
set gap_west [expr {round(([$core xMin] / double($dbu) + $::env(BANK_END_HALO) + 4 * $width + 3 * $::env(BANK_GAP) \
    + $::env(PIN_GAP_MARGIN)) * $dbu)}]
set gap_east [expr {round(([$core xMax] / double($dbu) - $::env(BANK_END_HALO) - $width - $::env(PIN_GAP_MARGIN)) * $dbu)}]

# Find a layer's track nearest a coordinate
proc on_track {layer_name coordinate direction} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    if {$direction eq "y"} {
        set tracks [$grid getGridY]
    } else {
        set tracks [$grid getGridX]
    }
    set best [lindex $tracks 0]
    foreach track $tracks {
        if {abs($track - $coordinate) < abs($best - $coordinate)} {
            set best $track
        }
    }
    return $best
}

# Spread each edge's pins evenly over its span, in 2.1's order
set count 0
foreach {edge low high} [list west $band_low $band_high east $band_low $band_high south $gap_west $gap_east] {
    set pins [lsort -integer -index 0 [dict get $edges $edge]]
    set pitch [expr {double($high - $low) / [llength $pins]}]
    set index 0
    foreach pin $pins {
        lassign $pin - name layer pin_width pin_height
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            utl::error FLW 50 "the netlist has no port $name"
        }
        foreach old [$bterm getBPins] {
            odb::dbBPin_destroy $old
        }
        set centre [expr {round($low + ($index + 0.5) * $pitch)}]
        if {$edge eq "south"} {
            set x [on_track $layer $centre x]
            set box [list [expr {$x - $pin_width / 2}] [$die yMin] [expr {$x + $pin_width / 2}] [expr {[$die yMin] + $pin_height}]]
        } else {
            set y [on_track $layer $centre y]
            if {$edge eq "west"} {
                set box [list [$die xMin] [expr {$y - $pin_height / 2}] [expr {[$die xMin] + $pin_width}] [expr {$y + $pin_height / 2}]]
            } else {
                set box [list [expr {[$die xMax] - $pin_width}] [expr {$y - $pin_height / 2}] [$die xMax] [expr {$y + $pin_height / 2}]]
            }
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] {*}$box
        $bpin setPlacementStatus FIRM
        incr index
        incr count
    }
    puts [format "floorplan: %d pins on the %s edge from %.2f to %.2f um, %.2f um apart" [llength $pins] $edge \
        [expr {$low / double($dbu)}] [expr {$high / double($dbu)}] [expr {$pitch / $dbu}]]
}

# Check that every signal port has its pin
set signals 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signals
    }
}
if {$count != $signals} {
    utl::error FLW 51 "placed $count pins of $signals signal ports"
}
