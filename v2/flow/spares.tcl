# Spare cells for metal-only changes

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set prefix spare

# Refuse filler, metal fill and earlier spares
# Spares take free sites, and a later fill step fills around them.
set fillers 0
set earlier 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        incr fillers
    }
    if {[string match ${prefix}_* [$inst getName]]} {
        incr earlier
    }
}
if {$fillers || [llength [$block getFills]] || $earlier} {
    utl::error FLW 60 "the database holds $fillers filler cells, [llength [$block getFills]] fill shapes and $earlier spares"
}

# Count the logic cells
# A logic cell is a standard cell with two or more inputs, which counts every flop, clock gate and
# gate and leaves out the buffers, inverters and ties that the tree and the repairs added.
proc input_count {master} {
    set count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
            incr count
        }
    }
    return $count
}

set ring [$block findGroup ring]
set ring_region [$block findRegion ring]
if {$ring eq "NULL" || $ring_region eq "NULL"} {
    utl::error FLW 61 "no ring group and region"
}
set logic 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && [input_count $master] >= 2} {
        incr logic
    }
}
set ring_logic 0
foreach inst [$ring getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && [input_count $master] >= 2} {
        incr ring_logic
    }
}
puts [format "spares: %d logic cells, %d of them in the ring region" $logic $ring_logic]

# Define the group of spares
# Each entry gives the kind, the cell, how many a group holds and which of the group's two ties
# serves it. NAND inputs are tied high and all others low, so every input sits at its
# non-controlling value and a gate that gets one input rewired already works on it.
set recipe {
    flop     sky130_fd_sc_hd__sdfxtp_1 1 0
    mux2     sky130_fd_sc_hd__mux2_2   1 0
    buffer   sky130_fd_sc_hd__buf_4    1 0
    nand2    sky130_fd_sc_hd__nand2_2  2 1
    nor2     sky130_fd_sc_hd__nor2_2   2 1
    inverter sky130_fd_sc_hd__inv_2  2 1
}
set tie_master_name sky130_fd_sc_hd__conb_1
set ties_per_group 2
set high_kinds {nand2}

proc find_master {name} {
    foreach lib [[ord::get_db] getLibs] {
        set master [$lib findMaster $name]
        if {$master ne "NULL"} {
            return $master
        }
    }
    utl::error FLW 62 "no cell $name in the libraries"
}

set group_size 0
foreach {kind name count tie} $recipe {
    incr group_size $count
}

# Share the groups between the band and the ring region
# The spares come to about 1% of the logic cells, and each region gets groups in proportion to
# its logic, at least one.
set groups [expr {int(ceil(0.01 * $logic / $group_size))}]
set ring_groups [expr {max(1, round(double($groups) * $ring_logic / $logic))}]
set band_groups [expr {$groups - $ring_groups}]

# Find the band and the keep-outs
# The band is the tallest span of the core that no reference bank covers: south of the bank row on the
# strip, between the two rows on the compact outline.
set spans {}
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[string match u_ref_store.* [$inst getName]]} {
        lappend spans [list [$box yMin] [$box yMax]]
    } else {
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set band_south [$core yMin]
set band_north [$core yMin]
set bottom [$core yMin]
foreach span [concat [lsort -integer -index 0 $spans] [list [list [$core yMax] [$core yMax]]]] {
    lassign $span low high
    if {$low - $bottom > $band_north - $band_south} {
        set band_south $bottom
        set band_north $low
    }
    set bottom [expr {max($bottom, $high)}]
}
set ring_boxes {}
foreach box [$ring_region getBoundaries] {
    lappend ring_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set band [list [$core xMin] $band_south [$core xMax] $band_north]

# Lay the band's grid
# The pitch shrinks until enough points fall clear of the statistics banks and the ring region. A
# point closer than the clearance to either is dropped, so that its group lands in open rows.
set clearance [expr {round(20 * $dbu)}]
proc clear_of {x y boxes margin} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
            return 0
        }
    }
    return 1
}

lassign $band band_x0 band_y0 band_x1 band_y1
set band_width [expr {$band_x1 - $band_x0}]
set band_height [expr {$band_y1 - $band_y0}]
set pitch [expr {sqrt(double($band_width) * $band_height / $band_groups)}]
while 1 {
    set columns [expr {max(1, round($band_width / $pitch))}]
    set rows [expr {max(1, round($band_height / $pitch))}]
    set points {}
    for {set j 0} {$j < $rows} {incr j} {
        for {set i 0} {$i < $columns} {incr i} {
            set x [expr {$band_x0 + round(($i + 0.5) * $band_width / $columns)}]
            set y [expr {$band_y0 + round(($j + 0.5) * $band_height / $rows)}]
            if {[clear_of $x $y $keepouts $clearance]} {
                lappend points [list band $x $y]
            }
        }
    }
    if {[llength $points] >= $band_groups} break
    set pitch [expr {$pitch * 0.98}]
}
puts [format "spares: band grid of %d by %d at %.0f x %.0f um, %d points clear" $columns $rows \
    [expr {double($band_width) / $columns / $dbu}] [expr {double($band_height) / $rows / $dbu}] [llength $points]]

# Lay the ring region's grid
# The fence is a strip along the south edge, so its points stand in one line along it.
lassign [lindex $ring_boxes 0] ring_x0 ring_y0 ring_x1 ring_y1
for {set i 0} {$i < $ring_groups} {incr i} {
    set x [expr {$ring_x0 + round(($i + 0.5) * ($ring_x1 - $ring_x0) / $ring_groups)}]
    lappend points [list ring $x [expr {($ring_y0 + $ring_y1) / 2}]]
}
puts [format "spares: ring grid of %d at %.0f um" $ring_groups [expr {double($ring_x1 - $ring_x0) / $ring_groups / $dbu}]]

# Find the row under a point
proc row_at {block x y} {
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
            return $row
        }
    }
    return NULL
}

# Find the unit region under a point
# A group that falls inside a unit's fence joins that unit's group, so that placement keeps it there.
proc group_at {block x y} {
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                return [lindex [$region getGroups] 0]
            }
        }
    }
    return NULL
}

# Create the groups
# Each group is laid out in a line on the row of its grid point, and detailed placement then moves
# its cells to free sites nearby.
set tie_master [find_master $tie_master_name]
set spares {}
set new_nets {}
set table {}
set index {band 0 ring 0}
foreach point $points {
    lassign $point region x y
    set group_name [format "%s_%s_%02d" $prefix $region [dict get $index $region]]
    dict incr index $region

    set row [row_at $block $x $y]
    if {$row eq "NULL"} {
        utl::error FLW 66 "no row under the grid point of $group_name"
    }
    set site_width [[$row getSite] getWidth]
    set row_box [$row getBBox]
    set cells {}
    for {set t 0} {$t < $ties_per_group} {incr t} {
        set tie [odb::dbInst_create $block $tie_master ${group_name}_tie_$t]
        lappend cells $tie
        foreach level {low high} pin {LO HI} {
            dict set tie_nets $t $level [list $tie $pin ""]
        }
        dict incr table "tie $tie_master_name $region"
    }
    foreach {kind name count tie} $recipe {
        set master [find_master $name]
        for {set n 0} {$n < $count} {incr n} {
            set inst [odb::dbInst_create $block $master ${group_name}_${kind}_$n]
            lappend cells $inst
            set level [expr {$kind in $high_kinds ? "high" : "low"}]
            lassign [dict get $tie_nets $tie $level] tie_inst tie_pin net
            if {$net eq ""} {
                set net [odb::dbNet_create $block ${group_name}_${level}_$tie]
                [$tie_inst findITerm $tie_pin] connect $net
                lappend new_nets $net
                dict set tie_nets $tie $level [list $tie_inst $tie_pin $net]
            }
            foreach mterm [$master getMTerms] {
                if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
                    [$inst findITerm [$mterm getName]] connect $net
                }
            }
            dict incr table "$kind $name $region"
        }
    }

    set width 0
    foreach cell $cells {
        incr width [expr {[[$cell getMaster] getWidth] + 2 * $site_width}]
    }
    set left [expr {[$row_box xMin] + (($x - $width / 2 - [$row_box xMin]) / $site_width) * $site_width}]
    foreach cell $cells {
        $cell setOrient [$row getOrient]
        $cell setLocation [expr {$left + $site_width}] [$row_box yMin]
        $cell setPlacementStatus PLACED
        set group [group_at $block $x $y]
        if {$region eq "ring"} {
            $ring addInst $cell
        } elseif {$group ne "NULL"} {
            $group addInst $cell
        }
        lappend spares [list $cell $x $y]
        incr left [expr {[[$cell getMaster] getWidth] + 2 * $site_width}]
    }
}
puts [format "spares: %d groups, %d cells with %d ties, %d new nets" [llength $points] \
    [expr {[llength $spares] - $ties_per_group * [llength $points]}] [expr {$ties_per_group * [llength $points]}] [llength $new_nets]]

# Place the spares
# Before the tree every cell may still move, so detailed placement legalizes the spares and their
# neighbours together. A conb_1 that abuts some cells breaks the npc spacing rule, so tie cells keep a
# site free on either side.
set_placement_padding -masters $tie_master_name -left 1 -right 1
detailed_placement
check_placement -verbose

# Measure how far the spares landed from their grid points
set farthest 0.0
set total 0.0
foreach spare $spares {
    lassign $spare inst x y
    set box [$inst getBBox]
    set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($dbu)}]
    set farthest [expr {max($farthest, $distance)}]
    set total [expr {$total + $distance}]
}
puts [format "spares: %.1f um from the grid point on average, %.1f um at most (Manhattan)" \
    [expr {$total / [llength $spares]}] $farthest]

# Connect the supplies
global_connect
set open 0
foreach spare $spares {
    set inst [lindex $spare 0]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open
        }
    }
}
if {$open} {
    utl::error FLW 65 "$open supply pins of spares are left open"
}

# Keep the spares from the repairs
# They are wired first, since a dont_touch cell refuses new connections.
foreach spare $spares {
    [lindex $spare 0] setDoNotTouch 1
}
foreach net $new_nets {
    $net setDoNotTouch 1
}

# Write the table
set file [open [file join $::env(PCA_BUILD) spares.tsv] w]
puts $file "kind\tcell\tband\tring\ttotal"
set kinds {}
foreach {kind name count tie} $recipe {
    lappend kinds $kind $name
}
lappend kinds tie $tie_master_name
foreach {kind name} $kinds {
    set band_count [expr {[dict exists $table "$kind $name band"] ? [dict get $table "$kind $name band"] : 0}]
    set ring_count [expr {[dict exists $table "$kind $name ring"] ? [dict get $table "$kind $name ring"] : 0}]
    puts $file "$kind\t$name\t$band_count\t$ring_count\t[expr {$band_count + $ring_count}]"
    puts [format "spares: %-8s %-26s band %3d ring %2d" $kind $name $band_count $ring_count]
}
close $file
