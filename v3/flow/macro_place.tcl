# SRAM placement in two rows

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

# Derive the columns
# Both rows hold four reference banks from the west, then a wide gap, then a statistics bank at the
# east end. The gaps between reference banks carry each bank's read address and its neighbour's
# port-0 controls. The wide gap takes the rest of the core width: in the south row it holds the ring
# logic beside the ring pins, and in the north row it carries the write bus up to the north channel.
set end_halo $::env(BANK_END_HALO)
set gap $::env(BANK_GAP)
set columns {}
for {set column 0} {$column < 4} {incr column} {
    lappend columns [on_grid [expr {$core_lx + $end_halo + $column * ($width + $gap)}] $grid]
}
set statistics_x [on_grid [expr {$core_ux - $end_halo - $width}] $grid]
set wide_gap [expr {$statistics_x - [lindex $columns 3] - $width}]
puts [format "floorplan: bank gaps %.2f um, wide gap %.2f um, end halos %.2f and %.2f um" $gap $wide_gap \
    [expr {[lindex $columns 0] - $core_lx}] [expr {$core_ux - $statistics_x - $width}]]
if {$gap < $::env(BANK_MIN_GAP)} {
    utl::error FLW 3 [format "bank gap %.2f um is under %.1f um" $gap $::env(BANK_MIN_GAP)]
}
if {$wide_gap < $::env(RING_GAP_MIN)} {
    utl::error FLW 4 [format "wide gap %.2f um is under %.1f um: the core is too narrow for two rows of five" \
        $wide_gap $::env(RING_GAP_MIN)]
}

# Derive the rows
source $::env(PROJECT_ROOT)/v3/flow/rows.tcl
lassign [bank_rows] south_y north_y
set band [expr {$north_y - $south_y - $height}]
puts [format "floorplan: south channel %.2f um, north channel %.2f um, band %.2f um" \
    [expr {$south_y - $core_ly}] [expr {$core_uy - $north_y - $height}] $band]
if {$band < $::env(BAND_MIN_HEIGHT)} {
    utl::error FLW 5 [format "band %.2f um is under %.1f um" $band $::env(BAND_MIN_HEIGHT)]
}

# Place the reference banks
# Port 0 faces the die edge and port 1, the correlator's read port, faces the band: MX in the north
# row, R0 in the south row.
foreach bank [lsort -integer [dict keys $banks]] {
    set inst [dict get $banks $bank]
    set x [lindex $columns [expr {$bank % 4}]]
    if {$bank < 4} {
        place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation MX -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation R0 -exact
    }
    $inst setPlacementStatus LOCKED
}

# Place the statistics banks at the row ends
# Port 0, their only used port, faces the band and the statistics unit, and port 1, tied high, faces
# the die edge: R0 in the north row and MX in the south row.
set inst [dict get $statistics phase]
place_macro -macro_name [$inst getName] -location [list $statistics_x $north_y] -orientation R0 -exact
$inst setPlacementStatus LOCKED
set inst [dict get $statistics amplitude]
place_macro -macro_name [$inst getName] -location [list $statistics_x $south_y] -orientation MX -exact
$inst setPlacementStatus LOCKED

# Report the wires that each gap and channel carries
# A bank gap takes the read address and chip select of the bank to its west (csb1, addr1[1:3]) and the
# port-0 controls of the bank to its east (csb0, web0, addr0[1:7]), 15 nets in each row. The channels
# take each row's port-0 data, mask and clock and the read address bits on the die-edge side.
set gap_tracks [expr {int($gap / 0.46)}]
puts [format "floorplan: each bank gap %.2f um, %d met2 tracks, for 15 nets in each row" $gap $gap_tracks]

# Keep the placer out of the gaps and the row ends
# The gaps and halos hold well taps, so the blockages are soft and legalization may still use them.
foreach row_y [list $south_y $north_y] {
    set row_top [expr {$row_y + $height}]
    create_blockage -soft -region [list $core_lx $row_y [expr {$core_lx + $end_halo}] $row_top]
    create_blockage -soft -region [list [expr {$core_ux - $end_halo}] $row_y $core_ux $row_top]
    for {set column 0} {$column < 3} {incr column} {
        set left [expr {[lindex $columns $column] + $width}]
        create_blockage -soft -region [list $left $row_y [expr {$left + $gap}] $row_top]
    }
}

# Keep the north gap open for the write bus
# The ring's write bus climbs it to the north row's port-0 registers in the north channel.
set left [expr {[lindex $columns 3] + $width}]
create_blockage -soft -region [list $left $north_y $statistics_x [expr {$north_y + $height}]]

# Keep a strip along each row's band edge free of cells
# The reference banks' read data, clock and low address pins and the statistics banks' port-0 pins lie
# on the edges that face the band, and the routes into them need the strip's tracks.
set strip [expr {ceil($::env(BANK_BAND_STRIP) / $row_height) * $row_height}]
create_blockage -soft -region [list $core_lx [expr {$north_y - $strip}] $core_ux $north_y]
set south_top [expr {$south_y + $height}]
set south_top_row [expr {$core_ly + ceil(($south_top - $core_ly) / $row_height) * $row_height}]
create_blockage -soft -region [list $core_lx $south_top $core_ux [expr {$south_top_row + $strip}]]
