# Clock gates split by place

# Find the largest gate cell of each family
# A copy takes its original's family, so that it keeps the original's test input.
proc largest_gate {master_name} {
    regsub {_\d+$} $master_name "" family
    set best ""
    set best_area 0
    foreach cell [get_lib_cells -quiet */${family}_*] {
        if {![get_property $cell is_clock_gate] || [get_property $cell dont_use]} continue
        set area [get_property $cell area]
        if {$area > $best_area} {
            set best [get_property $cell name]
            set best_area $area
        }
    }
    return $best
}

# Split a list of {iterm x y} into count clusters by place
# Each cut halves the longer side of the group's box at the point that gives each half its share
# of the count, so the clusters come out of equal size and compact.
proc place_clusters {members count} {
    if {$count <= 1 || [llength $members] <= 1} {
        return [list $members]
    }
    set xs [lmap member $members {lindex $member 1}]
    set ys [lmap member $members {lindex $member 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $members]
    set west_count [expr {$count / 2}]
    set cut [expr {int(round(double([llength $sorted]) * $west_count / $count))}]
    return [concat [place_clusters [lrange $sorted 0 [expr {$cut - 1}]] $west_count] \
        [place_clusters [lrange $sorted $cut end] [expr {$count - $west_count}]]]
}

# Snap a point to the nearest legal row and site of the core
proc snap_to_row {block x y} {
    set row [lindex [$block getRows] 0]
    set site [$row getSite]
    set core [$block getCoreArea]
    set row_y [expr {[$core yMin] + int(round(double($y - [$core yMin]) / [$site getHeight])) * [$site getHeight]}]
    set row_x [expr {[$core xMin] + int(round(double($x - [$core xMin]) / [$site getWidth])) * [$site getWidth]}]
    set row_y [expr {min(max($row_y, [$core yMin]), [$core yMax] - [$site getHeight])}]
    set row_x [expr {min(max($row_x, [$core xMin]), [$core xMax] - 20 * [$site getWidth])}]
    return [list $row_x $row_y]
}

# Cut a cluster again while its box spans more than a limit
# A few registers far from the rest would otherwise stretch one copy's cluster across the block.
proc compact_clusters {clusters limit} {
    set result {}
    foreach cluster $clusters {
        set xs [lmap member $cluster {lindex $member 1}]
        set ys [lmap member $cluster {lindex $member 2}]
        set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
        if {$span <= $limit || [llength $cluster] <= 1} {
            lappend result $cluster
        } else {
            lappend result {*}[compact_clusters [place_clusters $cluster 2] $limit]
        }
    }
    return $result
}

proc centroid {members} {
    set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / double([llength $members])}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / double([llength $members])}]
    return [list [expr {round($x)}] [expr {round($y)}]]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cluster_size $::clock_cluster_size
set split_gates 0
set copies 0
set moved_gates 0
set split_table {}

# Find the clock gates of the sample clock and their registers
foreach inst [$block getInsts] {
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    if {$cell eq "" || ![get_property $cell is_clock_gate]} continue
    set clock_pin [$inst findITerm CLK]
    set output [$inst findITerm GCLK]
    if {$clock_pin eq "NULL" || $output eq "NULL" || [$clock_pin getNet] eq "NULL" || [$output getNet] eq "NULL"} continue
    if {[[$clock_pin getNet] getName] ne $::clock_root_net} continue

    # Give every gate the largest cell of its family
    # Each gate is then one stage of the same delay in its leaf tree, split or not.
    set largest [largest_gate [[$inst getMaster] getName]]
    set master [[ord::get_db] findMaster $largest]
    if {$master eq "NULL"} {
        utl::error FLW 310 "no gate cell larger than [[$inst getMaster] getName] for [$inst getName]"
    }
    $inst swapMaster $master

    # Leave the macro clock gates at their macros' clock pins
    set members {}
    set macro 0
    foreach load [[$output getNet] getITerms] {
        if {[$load isOutputSignal]} continue
        if {[[[$load getInst] getMaster] isBlock]} {
            set macro 1
        }
        set box [[$load getInst] getBBox]
        lappend members [list $load [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {$macro || ![llength $members]} continue

    # Free the gate from its unit's region, since it now stands by its registers
    set group [$inst getGroup]
    if {$group ne "NULL"} {
        $group removeInst $inst
    }

    # Cut the registers into clusters by count and by span
    set count [expr {int(ceil(double([llength $members]) / $cluster_size))}]
    set clusters [compact_clusters [place_clusters $members $count] [expr {round($::env(CLOCK_CLUSTER_SPAN) * $dbu)}]]

    # Stand an unsplit gate at the centroid of its registers
    if {[llength $clusters] <= 1} {
        $inst setLocation {*}[snap_to_row $block {*}[centroid $members]]
        $inst setPlacementStatus PLACED
        incr moved_gates
        continue
    }

    # Split the gate into one copy for each cluster of its registers
    set name [$inst getName]
    set index 0
    foreach cluster $clusters {
        if {$index == 0} {
            set gate $inst
        } else {
            set gate [odb::dbInst_create $block $master ${name}_split$index]
            foreach pin {CLK GATE SCE} {
                [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block ${name}_split${index}_gclk]
            $net setSigType CLOCK
            [$gate findITerm GCLK] connect $net
            foreach member $cluster {
                set load [lindex $member 0]
                $load disconnect
                $load connect $net
            }
            incr copies
        }
        $gate setLocation {*}[snap_to_row $block {*}[centroid $cluster]]
        $gate setPlacementStatus PLACED
        incr index
    }
    incr split_gates
    lappend split_table [list $name [llength $members] [llength $clusters]]
}
global_connect

# Report the split
foreach row [lsort -index 0 $split_table] {
    puts [format "clock gates: %s, %d registers in %d clusters" {*}$row]
}
puts "clock gates: cluster size $cluster_size registers, $split_gates gates split, $copies copies made, $moved_gates unsplit gates moved to their registers"
