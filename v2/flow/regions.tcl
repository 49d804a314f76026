# Unit regions, the ring region and its crossing of the bank row

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Find the reference banks and the statistics banks
set banks {}
set statistics_west ""
set statistics_east ""
set statistics_north ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[regexp {^u_ref_store\.g_bank\\?\[(\d+)\\?\]\.} $name -> bank]} {
        dict set banks $bank $box
    } elseif {[string match u_stats.* $name]} {
        if {$statistics_west eq "" || [$box xMin] < $statistics_west} {
            set statistics_west [$box xMin]
        }
        if {$statistics_east eq "" || [$box xMax] > $statistics_east} {
            set statistics_east [$box xMax]
        }
        if {$statistics_north eq "" || [$box yMax] > $statistics_north} {
            set statistics_north [$box yMax]
        }
    }
}
if {[dict size $banks] != 8 || $statistics_west eq ""} {
    utl::error FLW 30 "found [dict size $banks] reference banks and no statistics bank west edge '$statistics_west'"
}

# Read the membership and fence procedures
source $::env(PROJECT_ROOT)/v2/flow/region_procs.tcl

# Fence the ring logic at the south edge, under one reference bank
# The ring node, the access crossing, the register file, the ring reset and the reference store's
# access-done flag stand beside the ring pins. The read-back word stays out of the fence, so that
# the placer keeps it by the banks' port-0 pins in the north channel. The region's top stands on a
# row boundary, and its east edge keeps clear of the statistics banks, whose port-0 pins face it.
set bank_box [dict get $banks $::env(RING_REGION_BANK)]
lassign $::env(RING_REGION_SIZE) width height
set centre [expr {([$bank_box xMin] + [$bank_box xMax]) / 2}]
set east [expr {min($centre + round($width * $dbu / 2), $statistics_west - round($::env(RING_REGION_CLEARANCE) * $dbu))}]
set west [expr {$east - round($width * $dbu)}]
set south [$core yMin]
set north [expr {$south + int(ceil($height * $dbu / $row_height)) * $row_height}]
if {$west < [$core xMin]} {
    utl::error FLW 31 "ring region reaches past the west core edge"
}
fence ring {^(u_ring_node|u_ring_cdc|u_regs|u_ring_reset|u_ref_store\.ref_done)} ring_* [list [list $west $south $east $north]]

# Lay the units out along the data flow under the bank row
# The input register and the pulse tracker stand at the west pins. The reader's address register,
# the sample delay line, the reference read data and the correlator stand under the centre of the
# bank row, so that the read address and the read data reach either end bank in about 2 mm. The
# window bank lies under them, the window result and the fit east of them above the ring region,
# the statistics unit above its two banks, and the output unit at the east pins. Each region is
# sized from its cells' area, and all stay clear of a strip under the row for the banks' own logic.
set utilization $::env(UNIT_REGION_UTILIZATION)
set gap [expr {round($::env(UNIT_REGION_GAP) * $dbu)}]
set band_south [$core yMin]
set band_north [expr {[[dict get $banks 0] yMin] - round(($::env(BANK_SOUTH_STRIP) + $::env(BANK_PORT_STRIP)) * $dbu)}]
set band_north [expr {$band_south + (($band_north - $band_south) / $row_height) * $row_height}]
set ring_north $north
set ring_east $east

# Give the rows that a unit needs across a width
proc rows_for {unit width} {
    upvar dbu dbu row_height row_height utilization utilization
    set area [expr {[lindex $unit 2] * $dbu * $dbu / $utilization}]
    return [expr {int(ceil($area / $width / $row_height)) * $row_height}]
}

set input [unit_members {^u_input\.(?!(sample|start|end)_(payload|valid))} s_axis_*]
set front [unit_members {^(u_input\.(sample|start|end)_(payload|valid)|u_correlator\.|u_ref_store\.forward_word)} ""]
# The read data registers join without their AND-OR tree, which then spreads along the row and
# carries 32 bits between banks rather than 256 bits into the region.
set read_data [unit_members {^u_ref_store\.(ref_i|ref_q)} "" 0]
set front [list [concat [lindex $front 0] [lindex $read_data 0]] [expr {[lindex $front 1] + [lindex $read_data 1]}] \
    [expr {[lindex $front 2] + [lindex $read_data 2]}]]
set window [unit_members {^u_window_bank\.} ""]
set result [unit_members {^(u_window_result|u_freq_fit)\.} ""]
set statistics [unit_members {^u_stats\.} ""]
set output [unit_members {^u_result_out\.} m_axis_*]

# Front under the centre of the bank row, the window bank under it
set row_centre [expr {([[dict get $banks 0] xMin] + [[dict get $banks 7] xMax]) / 2}]
set width [expr {round($::env(FRONT_REGION_WIDTH) * $dbu)}]
set front_west [expr {$row_centre - $width / 2}]
set front_east [expr {$front_west + $width}]
set front_south [expr {$band_north - [rows_for $front $width]}]
fence_members front $front [list [list $front_west $front_south $front_east $band_north]]

# The window bank fills the rows between the front region and the ring region
set window_north [expr {$front_south - $row_height}]
set window_south [expr {$ring_north + $row_height}]
fence_members window $window [list [list $front_west $window_south $front_east $window_north]]

# Window result and fit east of the front, and under the window bank east of the ring region
set result_west [expr {$front_east + $gap}]
set result_east [expr {$statistics_west - $gap}]
fence_members result $result [list [list $result_west $band_south $result_east $band_north] \
    [list [expr {$ring_east + $gap}] $band_south [expr {$front_east}] [expr {$window_south - $row_height}]]]

# Statistics above its banks, the output unit east of it at the east pins, or above both banks
# The regions stand clear of the statistics banks' north pins by a channel for their wiring.
set clearance [expr {round($::env(STATS_PIN_CHANNEL) * $dbu)}]
set east_south [expr {$band_south + int(ceil(($statistics_north - $band_south + $clearance) / double($row_height))) * $row_height}]
set height [expr {$band_north - $east_south}]
set output_west $statistics_west
if {"statistics" in $::env(UNIT_REGIONS)} {
    set output_west [expr {$statistics_west + round([lindex $statistics 2] * $dbu * $dbu / $utilization / $height)}]
    fence_members statistics $statistics [list [list $statistics_west $east_south $output_west $band_north]]
    set output_west [expr {$output_west + $gap}]
}
# The output region leaves four rows over the channel for the statistics banks' clock gates.
set output_south [expr {$east_south + 4 * $row_height}]
fence_members output $output [list [list $output_west $output_south [$core xMax] $band_north]]

# Keep the channel's west mouth free of cells
# The statistics lanes' data nets turn into the channel at the west edge of the statistics banks, and
# cells standing there take the met1 tracks that those nets need. STATS_MOUTH_BLOCK gives the blocked
# span in um west and east of that edge; the blockage spans the channel's height. It is soft, since
# well taps stand under it.
if {[info exists ::env(STATS_MOUTH_BLOCK)] && $::env(STATS_MOUTH_BLOCK) ne ""} {
    lassign $::env(STATS_MOUTH_BLOCK) mouth_west mouth_east mouth_south
    if {$mouth_south eq ""} {
        set mouth_south 0
    }
    set mouth [odb::dbBlockage_create $block [expr {$statistics_west - round($mouth_west * $dbu)}] \
        [expr {$statistics_north - round($mouth_south * $dbu)}] \
        [expr {$statistics_west + round($mouth_east * $dbu)}] [expr {$statistics_north + $clearance}]]
    $mouth setSoft
    puts "regions: channel mouth blocked from [expr {$mouth_west}] um west to $mouth_east um east of the statistics banks"
}

# Input stage at the west pins, beside the sample valid pin
set pin [[lindex [[$block findBTerm s_axis_tvalid] getBPins] 0] getBBox]
set width [expr {round($::env(INPUT_REGION_WIDTH) * $dbu)}]
set height [rows_for $input $width]
set input_south [expr {$band_south + max(0, (([$pin yMin] - $band_south - $height / 2) / $row_height)) * $row_height}]
fence_members input $input [list [list [$core xMin] $input_south [expr {[$core xMin] + $width}] [expr {$input_south + $height}]]]

# Keep each bank's port-0 registers above the bank
# The write data, address and command registers of port 0 drive the pins on the bank's north edge, so
# they stand in the channel above it, over four rows left for the bank's port-0 clock gate. Left free,
# the placer pulls them under the row towards the forward path and takes the write bus across the row
# twice.
# The macro halos of the end banks reach the core's north edge as soft blockages, which would leave
# their regions no rows, so those blockages go.
set row_top [[dict get $banks 0] yMax]
foreach blockage [$block getBlockages] {
    if {[[$blockage getBBox] yMin] >= $row_top} {
        odb::dbBlockage_destroy $blockage
    }
}
foreach bank [lsort -integer [dict keys $banks]] {
    set box [dict get $banks $bank]
    set unit [unit_members "^u_ref_store\\.g_bank\\\\?\\\[$bank\\\\?\\\]\\.u_bank\\.(p0_|u_p0_)" ""]
    set south [expr {[$core yMin] + int(ceil(double([$box yMax] - [$core yMin]) / $row_height + 5)) * $row_height}]
    set east [expr {[$box xMin] + round($::env(PORT0_REGION_WIDTH) * $dbu)}]
    fence_members port0_$bank $unit [list [list [$box xMin] $south $east [$core yMax]]]
}

# Keep the read-back word above the bank row, east of a bank's port-0 region
# Left free, the ring's registers pull it under the row, and its AND-OR tree over the 32 bits of each
# bank's port 0 follows, so that 256 bits cross the row. It stands above the bank west of the ring's,
# so that it crosses in the gap that takes the other half of the write bus. Its gates stay free, so that the OR tree
# spreads along the channel and carries 32 bits between banks.
set box [dict get $banks $::env(READBACK_BANK)]
set unit [unit_members {^u_ref_store\.(readback_word|u_readback_gate)} "" 0]
fence_members readback $unit [list [list [expr {[$box xMin] + round(($::env(PORT0_REGION_WIDTH) + $::env(UNIT_REGION_GAP)) * $dbu)}] $south [$box xMax] [$core yMax]]]

# Find the gaps on either side of the ring region's bank
# The write bus crosses the row there, half of its nets in each gap, so that neither gap nor the
# channel above it takes the whole bus. The banks' port-0 data stays north of the row, where the
# read-back selection stands, so only the read-back word crosses to the ring.
set ring_bank $::env(RING_REGION_BANK)
set gaps [list [list [[dict get $banks [expr {$ring_bank - 1}]] xMax] [[dict get $banks $ring_bank] xMin]] \
    [list [[dict get $banks $ring_bank] xMax] [[dict get $banks [expr {$ring_bank + 1}]] xMin]]]
set channel_south [[dict get $banks $ring_bank] yMax]
set channel_north [$core yMax]

# Find the ring's nets into the banks' port-0 logic
# A net qualifies when the ring fence drives it and some of its loads are cells of a bank's port-0
# region or free gates that lead to one within three levels. Cells of the banks' read side, such as
# the forward compare, stay on the net under the row. Those loads move to a repeater in the north channel
# above the gap, so that the write data, address and command cross the bank row there once and fan
# out along the channel.
set ring [$block findGroup ring]
if {$ring eq "NULL"} {
    utl::error FLW 40 "no ring group"
}
set ring_cells {}
foreach inst [$ring getInsts] {
    dict set ring_cells [$inst getName] 1
}

set crossing {}
foreach inst [$ring getInsts] {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        set far {}
        foreach load [$net getITerms] {
            if {![$load isInputSignal] || [dict exists $ring_cells [[$load getInst] getName]]} continue
            if {[port0_side $load]} {
                lappend far $load
            }
        }
        if {[llength $far]} {
            lappend crossing $net $far
        }
    }
}

# Find free places for the repeaters in the channel above the gaps
set master ""
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findMaster $::env(WRITE_BUS_BUFFER)]
    if {$found ne "NULL"} {
        set master $found
    }
}
set width [$master getWidth]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set count [expr {[llength $crossing] / 2}]

# Take places from the two gaps in turn
set west_places [gap_places {*}[lindex $gaps 0] $width $site_width $channel_south $channel_north]
set east_places [gap_places {*}[lindex $gaps 1] $width $site_width $channel_south $channel_north]
set places {}
for {set i 0} {$i < max([llength $west_places], [llength $east_places])} {incr i} {
    foreach side [list $west_places $east_places] {
        if {$i < [llength $side]} {
            lappend places [lindex $side $i]
        }
    }
}
if {[llength $west_places] < ($count + 1) / 2 || [llength $east_places] < ($count + 1) / 2} {
    utl::error FLW 41 "the channel above the gaps beside bank $ring_bank holds [llength $west_places] and [llength $east_places] repeaters, $count needed"
}

# Insert the repeaters
# They are fixed and kept from removal, so that the placer and the repair leave the crossing where
# it is planned. Repair may still buffer the channel side.
set index 0
foreach {net far} $crossing {
    lassign [lindex $places $index] x y orient
    set name "write_bus_$index"
    set repeater [odb::dbInst_create $block $master $name]
    set branch [odb::dbNet_create $block "${name}_out"]
    foreach load $far {
        $load disconnect
        $load connect $branch
    }
    foreach pin [$repeater getITerms] {
        if {[$pin isInputSignal]} {
            $pin connect $net
        } elseif {[$pin isOutputSignal]} {
            $pin connect $branch
        }
    }
    $repeater setOrient $orient
    $repeater setLocation $x $y
    $repeater setPlacementStatus FIRM
    set_dont_touch $name
    incr index
}
global_connect
puts [format "floorplan: %d ring nets cross the bank row in the gaps beside bank %d, at %.1f and %.1f um" \
    $count $ring_bank [expr {[tcl::mathop::+ {*}[lindex $gaps 0]] / 2.0 / $dbu}] [expr {[tcl::mathop::+ {*}[lindex $gaps 1]] / 2.0 / $dbu}]]

# Stand each macro clock gate by its macro's clock pin
# A gate drives one pin, so its output wire is the gated branch's last stage and stays short. Port 0's
# clock enters the north edge of a bank and port 1's its south edge, so a reference bank's port-0 gate
# stands in the channel above it and its port-1 gate below the strip under the row. A statistics
# bank's gate stands right above the channel kept for its pins, so that its one wire crosses the
# channel upright and takes none of the channel's horizontal tracks.
set gate_width [expr {round(16 * $dbu)}]
set gate_rows [expr {4 * $row_height}]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(.*\.u_sram(_phase|_amplitude)?)\.(u_p0_gate|g_port1\.u_p1_gate)\.u_cell$} $name -> owner - gate]} continue
    set macro [$block findInst $owner.u_macro]
    if {$macro eq "NULL"} {
        utl::error FLW 40 "clock gate $name has no macro beside it"
    }
    set pin [expr {$gate eq "u_p0_gate" ? "clk0" : "clk1"}]
    set box [$macro getBBox]
    set pin_box [[$macro findITerm $pin] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {[string match u_stats.* $name]} {
        set channel_top [expr {[$box yMax] + round($::env(STATS_PIN_CHANNEL) * $dbu)}]
        set y0 [expr {[$core yMin] + int(ceil(double($channel_top - [$core yMin]) / $row_height)) * $row_height}]
        set gate_box [list [expr {$pin_x - $gate_width / 2}] $y0 [expr {$pin_x + $gate_width / 2}] [expr {$y0 + $gate_rows}]]
    } elseif {$pin eq "clk0"} {
        set y0 [expr {[$core yMin] + int(ceil(double([$box yMax] - [$core yMin]) / $row_height + 1)) * $row_height}]
        set gate_box [list [expr {$pin_x - $gate_width / 2}] $y0 [expr {$pin_x + $gate_width / 2}] [expr {$y0 + $gate_rows}]]
    } else {
        set strip [expr {int(ceil($::env(BANK_SOUTH_STRIP) * $dbu / double($row_height))) * $row_height}]
        set y1 [expr {[$core yMin] + (([$box yMin] - $strip - [$core yMin]) / $row_height) * $row_height}]
        set gate_box [list [expr {$pin_x - $gate_width}] [expr {$y1 - $gate_rows}] $pin_x $y1]
    }

    # Snap the box to whole sites, so that a legal place inside it keeps the gate inside it
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    lassign $gate_box x0 y0 x1 y1
    set x0 [expr {[$core xMin] + int(ceil(double($x0 - [$core xMin]) / $site_width)) * $site_width}]
    set x1 [expr {[$core xMin] + int(floor(double($x1 - [$core xMin]) / $site_width)) * $site_width}]
    set gate_box [list $x0 $y0 $x1 $y1]

    set region [odb::dbRegion_create $block "gate_[string map {. _ [ _ ] _ \\ {}} $owner]_$pin"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$gate_box
    set group [odb::dbGroup_create $region [$region getName]]
    $group addInst $inst
    puts [format "floorplan: %s by %s at (%.1f, %.1f) um" $name $pin \
        [expr {[lindex $gate_box 0] / double($dbu)}] [expr {[lindex $gate_box 1] / double($dbu)}]]
}
