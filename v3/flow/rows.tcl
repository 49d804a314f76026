# Bank rows of the compact outline

# Give the lower edges of the south and north rows, in um
# Each row stands inside its channel at the die edge, on a standard-cell row boundary, so that no
# sliver of a row is left beside a bank. The floorplan, the pins and the regions all read the rows here.
proc bank_rows {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set grid [expr {double([[[ord::get_db] getTech] getManufacturingGrid]) / $dbu}]
    set core [$block getCoreArea]
    set core_ly [expr {double([$core yMin]) / $dbu}]
    set core_uy [expr {double([$core yMax]) / $dbu}]
    set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
    set master [[ord::get_db] findMaster $::env(SRAM_MASTER)]
    set height [expr {double([$master getHeight]) / $dbu}]
    set south [expr {$core_ly + ceil($::env(BANK_SOUTH_CHANNEL) / $row_height) * $row_height}]
    set north [expr {$core_uy - $::env(BANK_NORTH_CHANNEL) - $height}]
    set north [expr {$core_ly + floor(($north - $core_ly) / $row_height) * $row_height}]
    list [expr {round($south / $grid) * $grid}] [expr {round($north / $grid) * $grid}] $height
}
