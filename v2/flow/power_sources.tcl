# Supply feed points at the strap ends

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set channel [open $::env(SOURCES) w]

# List both ends of every met5 strap
# The chip's trunks join the straps at the west and east die edges, 5 um in from each end.
foreach name {VDD VSS} {
    set points {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "met5"} continue
            if {[$shape xMin] != [$die xMin] || [$shape xMax] != [$die xMax]} continue
            set y [expr {([$shape yMin] + [$shape yMax]) / 2.0 / $dbu}]
            set west [expr {[$shape xMin] / double($dbu) + 5}]
            set east [expr {[$shape xMax] / double($dbu) - 5}]
            lappend points [format {["met5", %.2f, %.2f]} $west $y] [format {["met5", %.2f, %.2f]} $east $y]
        }
    }
    puts $channel "sources.$name = \[[join $points {, }]\]"
}
close $channel
