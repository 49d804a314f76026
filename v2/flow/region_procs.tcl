# Unit membership and fences

# Add the logic that feeds only a group's cells
# Synthesis names only registers and instantiated cells after their module, so the gates between
# them are found by their loads. A gate joins when every load is a member or one of the group's
# ports, which keeps a fence's own logic out of the band around it.
proc feeds_only_members {inst members ports} {
    set loads 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            if {![string match $ports [$bterm getName]]} {
                return 0
            }
            incr loads
        }
        foreach load [$net getITerms] {
            if {$load eq $iterm || ![$load isInputSignal]} continue
            if {![dict exists $members [[$load getInst] getName]]} {
                return 0
            }
            incr loads
        }
    }
    return [expr {$loads > 0}]
}

proc drivers_of {inst} {
    set drivers {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                lappend drivers [$other getInst]
            }
        }
    }
    return $drivers
}

# Find the named cells and their own logic, with their area
proc unit_members {pattern ports {closure 1}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set members {}
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
            dict set members [$inst getName] 1
        }
    }
    set named [dict size $members]
    set pending {}
    foreach member [dict keys $members] {
        lappend pending {*}[drivers_of [$block findInst $member]]
    }
    while {$closure && [llength $pending]} {
        set inst [lindex $pending end]
        set pending [lreplace $pending end end]
        if {[dict exists $members [$inst getName]] || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
        if {[$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE] ne "NULL"} continue
        if {[feeds_only_members $inst $members $ports]} {
            dict set members [$inst getName] 1
            lappend pending {*}[drivers_of $inst]
        }
    }
    set area 0.0
    foreach member [dict keys $members] {
        set master [[$block findInst $member] getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return [list [dict keys $members] $named $area]
}

# Fence a unit's cells in the boxes given
# Units left out of UNIT_REGIONS get no region, and the placer places them by their connections.
proc fence_members {name unit boxes} {
    if {$name ne "ring" && $name ni $::env(UNIT_REGIONS) && ![regexp {^(port0|read)_\d+$} $name]} {
        puts "floorplan: $name left to the placer"
        return
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign $unit members named area
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $::env(UNIT_REGION_TYPE)
    set region_area 0.0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region $x0 $y0 $x1 $y1
        set region_area [expr {$region_area + double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
    }
    set group [odb::dbGroup_create $region $name]
    foreach member $members {
        $group addInst [$block findInst $member]
    }
    puts [format "floorplan: %s region of %d boxes, %.0f um2, %d cells (%d named), %.0f um2, %.0f%% of the region" \
        $name [llength $boxes] $region_area [llength $members] $named $area [expr {100 * $area / $region_area}]]
}

proc fence {name pattern ports boxes} {
    fence_members $name [unit_members $pattern $ports] $boxes
}

# Name the bank's port-0 region that a load leads to within three levels of free gates, or none
proc port0_group {iterm {depth 0}} {
    set inst [$iterm getInst]
    set group [$inst getGroup]
    if {$group ne "NULL" && [string match port0_* [$group getName]]} {
        return [$group getName]
    }
    if {$group ne "NULL" || [[$inst getMaster] isBlock]} {
        return ""
    }
    if {$depth >= 3 || [$inst findITerm CLK] ne "NULL"} {
        return ""
    }
    foreach pin [$inst getITerms] {
        if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
        foreach load [[$pin getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set found [port0_group $load [expr {$depth + 1}]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

proc port0_side {iterm} {
    expr {[port0_group $iterm] ne ""}
}

# Find free places for a repeater in the channel rows over a span
proc gap_places {gap_west gap_east width site_width channel_south channel_north} {
    set block [ord::get_db_block]
    set near {}
    foreach inst [$block getInsts] {
        if {![$inst isFixed]} continue
        set other [$inst getBBox]
        if {[$other yMax] > $channel_south && [$other xMax] > $gap_west && [$other xMin] < $gap_east} {
            lappend near $other
        }
    }
    set places {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $channel_south || [$box yMax] > $channel_north} continue
        set taken {}
        foreach other $near {
            if {[$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]} {
                lappend taken [list [$other xMin] [$other xMax]]
            }
        }
        set x [expr {[$box xMin] + (($gap_west - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
        while {$x + $width <= $gap_east} {
            set clash 0
            foreach span $taken {
                if {$x < [lindex $span 1] + $site_width && $x + $width + $site_width > [lindex $span 0]} {
                    set clash 1
                }
            }
            if {!$clash} {
                lappend places [list $x [$box yMin] [$row getOrient]]
                set x [expr {$x + $width + $site_width}]
            } else {
                set x [expr {$x + $site_width}]
            }
        }
    }
    return $places
}
