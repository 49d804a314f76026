# SRAM placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [expr {double([[[ord::get_db] getTech] getManufacturingGrid]) / $dbu}]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]

proc on_grid {value grid} {
    expr {round($value / $grid) * $grid}
}

# Find the SRAMs by master and instance name
set sram_master $::env(SRAM_MASTER)
set banks {}
set statistics {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set name [$inst getName]
    if {[regexp {^u_ref_store\.g_bank\\?\[(\d+)\\?\]\.} $name -> bank]} {
        dict set banks $bank $inst
    } elseif {[regexp {^u_stats\.u_sram_(phase|amplitude)\.} $name -> kind]} {
        dict set statistics $kind $inst
    } else {
        utl::error FLW 1 "SRAM $name belongs to no bank row"
    }
}
if {[dict size $banks] != 8 || [dict size $statistics] != 2} {
    utl::error FLW 2 "found [dict size $banks] reference and [dict size $statistics] statistics SRAMs, expected 8 and 2"
}
set master [[lindex [dict values $banks] 0] getMaster]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]

# Spread the reference banks over the core width
# The gaps carry each bank's read address and its neighbour's port-0 controls, so they
# need 30 um at least.
set end_halo $::env(BANK_END_HALO)
set gap [expr {($core_ux - $core_lx - 2 * $end_halo - 8 * $width) / 7}]
if {$gap < $::env(BANK_MIN_GAP)} {
    utl::error FLW 3 [format "bank gap %.2f um is under %.1f um: the core is too narrow for the bank row" \
        $gap $::env(BANK_MIN_GAP)]
}
puts [format "floorplan: bank row gap %.2f um" $gap]

# Place the row under the north channel
# The bottom edge stands on a row boundary, so that no sliver of a row is left under a bank.
set row_y [expr {$core_uy - $::env(BANK_NORTH_CHANNEL) - $height}]
set row_y [expr {$core_ly + floor(($row_y - $core_ly) / $row_height) * $row_height}]
set row_y [on_grid $row_y $grid]

# Place banks 0 to 7 west to east
foreach bank [lsort -integer [dict keys $banks]] {
    set inst [dict get $banks $bank]
    set x [on_grid [expr {$core_lx + $end_halo + $bank * ($width + $gap)}] $grid]
    place_macro -macro_name [$inst getName] -location [list $x $row_y] -orientation MX -exact
    $inst setPlacementStatus LOCKED
}

# Place the statistics banks in the south-east
# They stand clear of the south core edge, so that port 1's tie-offs and clock can be routed below.
set lift [expr {$core_ly + ceil($::env(STATS_LIFT) / $row_height) * $row_height}]
set lift [on_grid $lift $grid]
set x [expr {$core_ux - $end_halo - $width}]
foreach kind {amplitude phase} {
    set inst [dict get $statistics $kind]
    place_macro -macro_name [$inst getName] -location [list [on_grid $x $grid] $lift] -orientation MX -exact
    $inst setPlacementStatus LOCKED
    set x [expr {$x - $gap - $width}]
}

# Keep a strip under the bank row free of cells
# The banks' read ports have their data, clock and low address pins on the south edge, and the
# routes into them need the strip's tracks.
set strip [expr {ceil($::env(BANK_SOUTH_STRIP) / $row_height) * $row_height}]
create_blockage -soft -region [list $core_lx [expr {$row_y - $strip}] $core_ux $row_y]

# Keep the placer out of the bank row's ends
# The end halos hold well taps, so the blockages are soft and legalization may still use them.
set row_top [expr {$row_y + $height}]
create_blockage -soft -region [list $core_lx $row_y [expr {$core_lx + $end_halo}] $row_top]
create_blockage -soft -region [list [expr {$core_ux - $end_halo}] $row_y $core_ux $row_top]

# Soft-block the gaps
# The placer would otherwise fill them with logic and choke the routes through them.
for {set bank 0} {$bank < 7} {incr bank} {
    set left [expr {$core_lx + $end_halo + ($bank + 1) * $width + $bank * $gap}]
    create_blockage -soft -region [list $left $row_y [expr {$left + $gap}] $row_top]
}

# Soft-block the gap between the statistics banks
set left [expr {$core_ux - $end_halo - $width - $gap}]
create_blockage -soft -region [list $left $lift [expr {$left + $gap}] [expr {$lift + $height}]]
