# Pin sides

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc ports {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

# Put samples, clock and reset on the west edge
set_io_pin_constraint -pin_names [ports {clk rst_n s_axis_*}] -region left:*

# Put results on the east edge
set_io_pin_constraint -pin_names [ports {m_axis_*}] -region right:*

# Put test and scan on the south edge, west of the statistics banks
set west_of_statistics [expr {[[$block getDieArea] xMax] / $dbu}]
foreach inst [$block getInsts] {
    if {[string match u_stats.u_sram_* [$inst getName]] && [[$inst getMaster] isBlock]} {
        set west_of_statistics [expr {min($west_of_statistics, double([[$inst getBBox] xMin]) / $dbu)}]
    }
}
set south [format "bottom:0-%.2f" [expr {$west_of_statistics - 20}]]
set_io_pin_constraint -pin_names [ports {test_mode scan_*}] -region $south

# Put the ring pins under the ring region
set region [$block findRegion ring]
if {$region eq "NULL"} {
    utl::error FLW 32 "no ring region"
}
set box [lindex [$region getBoundaries] 0]
set_io_pin_constraint -pin_names [ports {ring_*}] \
    -region [format "bottom:%.2f-%.2f" [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
