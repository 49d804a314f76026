# Unit regions of the compact outline

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
source $::env(PROJECT_ROOT)/v2/flow/region_procs.tcl

# Find the reference banks and the statistics banks
set banks {}
set statistics {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[regexp {^u_ref_store\.g_bank\\?\[(\d+)\\?\]\.} $name -> bank]} {
        dict set banks $bank [$inst getBBox]
    } elseif {[regexp {^u_stats\.u_sram_(phase|amplitude)\.} $name -> kind]} {
        dict set statistics $kind [$inst getBBox]
    }
}
if {[dict size $banks] != 8 || [dict size $statistics] != 2} {
    utl::error FLW 30 "found [dict size $banks] reference banks and [dict size $statistics] statistics banks"
}
set phase [dict get $statistics phase]
set amplitude [dict get $statistics amplitude]

# Snap a coordinate to a row boundary, down or up
proc row_floor {y} {
    upvar core core row_height row_height
    expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}
}

proc row_ceil {y} {
    upvar core core row_height row_height
    expr {[$core yMin] + (($y - [$core yMin] + $row_height - 1) / $row_height) * $row_height}
}

proc site_floor {x} {
    upvar core core site_width site_width
    expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}
}

# Find the band and the rows kept for the gates along its edges
# A strip along each row's band edge stays free for the pins, and the rows next to it hold the
# read-port clock gates, so the unit regions start beyond both.
set strip [expr {int(ceil($::env(BANK_BAND_STRIP) * $dbu / double($row_height))) * $row_height}]
set gate_rows [expr {$::env(GATE_ROWS) * $row_height}]
set band_south [row_ceil [expr {[[dict get $banks 4] yMax] + $strip}]]
set band_north [row_floor [expr {[[dict get $banks 0] yMin] - $strip}]]
set unit_south [expr {$band_south + $gate_rows + $row_height}]
set unit_north [expr {$band_north - $gate_rows - $row_height}]
set unit_height [expr {$unit_north - $unit_south}]
set gap [expr {round($::env(UNIT_REGION_GAP) * $dbu)}]
set utilization $::env(UNIT_REGION_UTILIZATION)
puts [format "regions: band %.2f to %.2f um, unit rows %.2f to %.2f um" [expr {$band_south / double($dbu)}] \
    [expr {$band_north / double($dbu)}] [expr {$unit_south / double($dbu)}] [expr {$unit_north / double($dbu)}]]

# Give the width that a unit needs across the unit rows, in whole sites
proc width_for {unit height {share ""}} {
    upvar dbu dbu utilization utilization site_width site_width
    if {$share eq ""} {
        set share $utilization
    }
    set area [expr {[lindex $unit 2] * $dbu * $dbu / $share}]
    return [expr {int(ceil($area / $height / $site_width)) * $site_width}]
}

# Fence the ring logic in the wide gap of the south row
# The ring node, the access crossing, the register file, the ring reset and the reference store's
# access-done flag stand beside the ring pins, between bank 7 and the amplitude bank, down to the
# south core edge.
set clearance [expr {round($::env(RING_REGION_CLEARANCE) * $dbu)}]
set ring_west [site_floor [expr {[[dict get $banks 7] xMax] + $clearance}]]
set ring_east [site_floor [expr {[$amplitude xMin] - $clearance}]]
set ring_north [row_floor [[dict get $banks 7] yMax]]
# The read-back word joins them without its AND-OR tree over the banks' port-0 data, whose gates stay
# free, so that each row's tree spreads along its channel and carries 32 bits, not 128, into the gap.
set ring_unit [unit_members {^(u_ring_node|u_ring_cdc|u_regs|u_ring_reset|u_ref_store\.ref_done)} ring_*]
set readback [unit_members {^u_ref_store\.(readback_word|u_readback_gate)} "" 0]
fence_members ring [list [concat [lindex $ring_unit 0] [lindex $readback 0]] [expr {[lindex $ring_unit 1] + [lindex $readback 1]}] \
    [expr {[lindex $ring_unit 2] + [lindex $readback 2]}]] [list [list $ring_west [$core yMin] $ring_east $ring_north]]

# Add the inferred clock gates whose gated clock reaches only a unit's cells
# Synthesis names the gates that it infers after no module, and the membership closure stops at clock
# pins, so left free they drift out of the band into the open channels, each with its gated clock.
proc with_clock_gates {unit} {
    lassign $unit members named area
    set member_set {}
    foreach member $members {
        dict set member_set $member 1
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        if {![string match *__sdlclkp_* [[$inst getMaster] getName]] || [dict exists $member_set [$inst getName]]} continue
        set gclk [$inst findITerm GCLK]
        if {$gclk eq "NULL" || [$gclk getNet] eq "NULL"} continue
        set loads 0
        set inside 1
        foreach load [[$gclk getNet] getITerms] {
            if {$load eq $gclk} continue
            incr loads
            if {![dict exists $member_set [[$load getInst] getName]]} {
                set inside 0
                break
            }
        }
        if {$inside && $loads} {
            lappend members [$inst getName]
            set master [$inst getMaster]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }
    list $members $named $area
}

# Find the units
set input [with_clock_gates [unit_members {^u_input\.(?!(sample|start|end)_(payload|valid))} s_axis_*]]
set front [unit_members {^(u_input\.(sample|start|end)_(payload|valid)|u_correlator\.|u_ref_store\.forward_word)} ""]
# The read data registers join without their AND-OR tree, which then spreads along the rows and
# carries 32 bits between banks rather than 256 bits into the region.
set read_data [unit_members {^u_ref_store\.(ref_i|ref_q)} "" 0]
set front [with_clock_gates [list [concat [lindex $front 0] [lindex $read_data 0]] [expr {[lindex $front 1] + [lindex $read_data 1]}] \
    [expr {[lindex $front 2] + [lindex $read_data 2]}]]]
set window [with_clock_gates [unit_members {^u_window_bank\.} ""]]
set result [with_clock_gates [unit_members {^(u_window_result|u_freq_fit)\.} ""]]
set stats_unit [with_clock_gates [unit_members {^u_stats\.} ""]]
set output [with_clock_gates [unit_members {^u_result_out\.} m_axis_*]]

# Input stage at the west pins, beside the sample valid pin
set pin [[lindex [[$block findBTerm s_axis_tvalid] getBPins] 0] getBBox]
set input_width [expr {round($::env(INPUT_REGION_WIDTH) * $dbu)}]
set input_height [row_ceil [expr {[$core yMin] + round([lindex $input 2] * $dbu * $dbu / $utilization / $input_width)}]]
set input_height [expr {$input_height - [$core yMin]}]
set input_south [row_floor [expr {max($unit_south, ([$pin yMin] + [$pin yMax]) / 2 - $input_height / 2)}]]
set input_east [site_floor [expr {[$core xMin] + $input_width}]]
fence_members input $input [list [list [$core xMin] $input_south $input_east [expr {$input_south + $input_height}]]]

# Front centred at FRONT_CENTRE of the core's width, but not west of the input region
# The reader's address register, the sample delay line, the reference read data and the correlator
# stand there, and the window bank, the window result and the fit, which hold most of the cells, have
# the band east of it.
set core_width [expr {[$core xMax] - [$core xMin]}]
set front_width [width_for $front $unit_height]
set front_west [site_floor [expr {max($input_east + $gap, [$core xMin] + round($::env(FRONT_CENTRE) * $core_width) - $front_width / 2)}]]
set front_east [expr {$front_west + $front_width}]
fence_members front $front [list [list $front_west $unit_south $front_east $unit_north]]

# Window bank east of the front
set window_west [expr {$front_east + $gap}]
set window_share [expr {[info exists ::env(WINDOW_REGION_UTILIZATION)] ? $::env(WINDOW_REGION_UTILIZATION) : $utilization}]
set window_east [expr {$window_west + [width_for $window $unit_height $window_share]}]
fence_members window $window [list [list $window_west $unit_south $window_east $unit_north]]

# Window result and fit from the window bank to the statistics banks
set result_west [expr {$window_east + $gap}]
set result_east [site_floor [expr {[$phase xMin] - $gap}]]
if {"result" in $::env(UNIT_REGIONS) && $result_east - $result_west < [width_for $result $unit_height]} {
    utl::warn FLW 32 "the window result and fit region is narrower than its area at the region utilization"
}
fence_members result $result [list [list $result_west $unit_south $result_east $unit_north]]

# Statistics unit along both statistics banks, the output unit between them at the east pins
# Each statistics bank's port-0 pins face the band. A channel kept clear along that edge carries their
# wiring, and the port-0 clock gate stands right beyond it, so the statistics unit's two boxes start
# beyond the gate rows, and its lanes' data registers stand by their bank's pins.
set channel [expr {round($::env(STATS_PIN_CHANNEL) * $dbu)}]
set east_west [site_floor [$phase xMin]]
set east_east [$core xMax]
set east_width [expr {$east_east - $east_west}]
set stats_height [row_ceil [expr {[$core yMin] + round([lindex $stats_unit 2] * $dbu * $dbu / $utilization / $east_width / 2)}]]
set stats_height [expr {$stats_height - [$core yMin]}]
set stats_north_top [row_floor [expr {[$phase yMin] - $channel - $gate_rows}]]
set stats_south_bottom [row_ceil [expr {[$amplitude yMax] + $channel + $gate_rows}]]
set stats_boxes [list \
    [list $east_west [expr {$stats_north_top - $stats_height}] $east_east $stats_north_top] \
    [list $east_west $stats_south_bottom $east_east [expr {$stats_south_bottom + $stats_height}]]]
fence_members statistics $stats_unit $stats_boxes
set output_south [expr {$stats_south_bottom + $stats_height + $row_height}]
set output_north [expr {$stats_north_top - $stats_height - $row_height}]
fence_members output $output [list [list [expr {$east_west + $gap}] $output_south $east_east $output_north]]

# Keep each reference bank's port-0 registers in the channel at its die edge
# The write data, address and command registers of port 0 drive the pins on the bank's die edge, so
# they stand in the channel there, beyond the rows left for the bank's port-0 clock gate.
# The macro halos of the banks reach the core's edges as soft blockages, which would leave the
# regions no rows, so those blockages go.
set north_top [[dict get $banks 0] yMax]
set south_bottom [[dict get $banks 4] yMin]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMin] >= $north_top || [$box yMax] <= $south_bottom} {
        odb::dbBlockage_destroy $blockage
    }
}
set port0_width [expr {round($::env(PORT0_REGION_WIDTH) * $dbu)}]
foreach bank [lsort -integer [dict keys $banks]] {
    set box [dict get $banks $bank]
    set unit [unit_members "^u_ref_store\\.g_bank\\\\?\\\[$bank\\\\?\\\]\\.u_bank\\.(p0_|u_p0_)" ""]
    set east [site_floor [expr {[$box xMin] + $port0_width}]]
    if {$bank < 4} {
        set south [row_ceil [expr {[$box yMax] + $gate_rows + $row_height}]]
        fence_members port0_$bank $unit [list [list [$box xMin] $south $east [$core yMax]]]
    } else {
        set north [row_floor [expr {[$box yMin] - $gate_rows - $row_height}]]
        fence_members port0_$bank $unit [list [list [$box xMin] [$core yMin] $east $north]]
    }
}

# Keep the channels free of other logic
# Beyond the port-0 regions the channels carry the write bus, the read-back data and the die-edge
# address pins, and the placer would otherwise fill them with the band's overflow. The blockages are
# soft, since well taps and repair buffers may still stand there.
set north_rows [row_ceil $north_top]
set south_rows [row_floor $south_bottom]
if {$::env(CHANNEL_BLOCKAGE)} {
set columns [lsort -integer -unique [lmap bank [dict keys $banks] {[dict get $banks $bank] xMin}]]
set west [$core xMin]
foreach column [concat $columns [list [$core xMax]]] {
    if {$column > $west} {
        odb::dbBlockage_create $block $west $north_rows $column [$core yMax]
        set south_east [expr {$column > $ring_west ? min($column, $ring_west) : $column}]
        if {$south_east > $west} {
            odb::dbBlockage_create $block $west [$core yMin] $south_east $south_rows
        }
    }
    set west [expr {$column + $port0_width}]
}
odb::dbBlockage_create $block $ring_east [$core yMin] [$core xMax] $south_rows
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMin] >= $north_rows || [$box yMax] <= $south_rows} {
        $blockage setSoft
    }
}
}

# Split the ring's write bus between the rows
# A ring net qualifies when some of its loads lead to a bank's port-0 region within three levels of free
# gates. Its north-row loads move to a repeater in the north channel over the north gap, and its
# south-row loads to one in the south channel west of the ring region, so that each row's write data,
# address and command leave the ring gap once and fan out along their own channel.
set ring [$block findGroup ring]
set ring_cells {}
foreach inst [$ring getInsts] {
    dict set ring_cells [$inst getName] 1
}
set crossing {}
foreach inst [$ring getInsts] {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        set north {}
        set south {}
        foreach load [$net getITerms] {
            if {![$load isInputSignal] || [dict exists $ring_cells [[$load getInst] getName]]} continue
            set group [port0_group $load]
            if {[regexp {^port0_(\d+)$} $group -> bank]} {
                if {$bank < 4} {
                    lappend north $load
                } else {
                    lappend south $load
                }
            }
        }
        if {[llength $north] || [llength $south]} {
            lappend crossing $net $north $south
        }
    }
}
set master [[ord::get_db] findMaster $::env(WRITE_BUS_BUFFER)]
set width [$master getWidth]
set north_places [gap_places [[dict get $banks 3] xMax] [$phase xMin] $width $site_width $north_rows [$core yMax]]
set south_places [gap_places [expr {$ring_west - round($::env(WRITE_BUS_SOUTH_SPAN) * $dbu)}] $ring_west $width $site_width \
    [$core yMin] $south_rows]
set count [expr {[llength $crossing] / 3}]
if {[llength $north_places] < $count || [llength $south_places] < $count} {
    utl::error FLW 41 "the channels hold [llength $north_places] and [llength $south_places] repeaters, $count needed"
}

# Insert the repeaters
# They are fixed and kept from removal, so that the placer and the repair leave the split where it
# is planned. Repair may still buffer the channel side.
set index 0
set repeaters 0
foreach {net north south} $crossing {
    foreach loads [list $north $south] places [list north_places south_places] side {north south} {
        if {![llength $loads]} continue
        lassign [lindex [set $places] $index] x y orient
        set name "write_bus_${side}_$index"
        set repeater [odb::dbInst_create $block $master $name]
        set branch [odb::dbNet_create $block "${name}_out"]
        foreach load $loads {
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
        incr repeaters
    }
    incr index
}
global_connect
puts "regions: $count ring nets reach the port-0 registers, split by $repeaters repeaters in the two channels"

# Keep each reference bank's read side by its read port
# The port-1 address and select registers, the read data register and the forward flags stand on the
# rows along the bank's band edge, west of its port-1 clock gate, so that only the bank's 32 bits of
# registered read data travel to the correlator.
set gate_width [expr {round($::env(GATE_REGION_WIDTH) * $dbu)}]
foreach bank [lsort -integer [dict keys $banks]] {
    set box [dict get $banks $bank]
    set macro [$block findInst "u_ref_store.g_bank\\\[$bank\\\].u_bank.u_sram.u_macro"]
    if {$macro eq "NULL"} {
        set macro [$block findInst "u_ref_store.g_bank\[$bank\].u_bank.u_sram.u_macro"]
    }
    set pin_box [[$macro findITerm clk1] getBBox]
    set east [site_floor [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - $gate_width / 2 - 2 * $site_width}]]
    set unit [unit_members "^u_ref_store\\.g_bank\\\\?\\\[$bank\\\\?\\\]\\.u_bank\\.(p1_|u_p1_|read_|u_read_word_gate|forward_)" ""]
    if {$bank < 4} {
        fence_members read_$bank $unit [list [list [site_floor [$box xMin]] [expr {$band_north - $gate_rows}] $east $band_north]]
    } else {
        fence_members read_$bank $unit [list [list [site_floor [$box xMin]] $band_south $east [expr {$band_south + $gate_rows}]]]
    }
}

# Stand each macro clock gate by its macro's clock pin
# A gate drives one pin, so its output wire is the gated branch's last stage and stays short. The gate
# stands on the rows just outside the edge that holds the pin: beyond the strip on the band side, and
# next to the row in a channel. A statistics bank's gate stands beyond the channel kept for its pins.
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
    set pin_north [expr {[$pin_box yMin] > ([$box yMin] + [$box yMax]) / 2}]
    set band_side [expr {$pin_north == ([$box yMax] <= $band_south)}]
    if {[string match u_stats.* $name]} {
        set clearance $channel
    } elseif {$band_side} {
        set clearance $strip
    } else {
        set clearance 0
    }
    if {$pin_north} {
        set y0 [row_ceil [expr {[$box yMax] + $clearance}]]
        set y1 [expr {$y0 + $gate_rows}]
    } else {
        set y1 [row_floor [expr {[$box yMin] - $clearance}]]
        set y0 [expr {$y1 - $gate_rows}]
    }
    set x0 [site_floor [expr {$pin_x - $gate_width / 2 + $site_width - 1}]]
    set x1 [site_floor [expr {$pin_x + $gate_width / 2}]]
    set region [odb::dbRegion_create $block "gate_[string map {. _ [ _ ] _ \\ {}} $owner]_$pin"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region [$region getName]]
    $group addInst $inst
    puts [format "regions: %s by %s at (%.1f, %.1f) um" $name $pin [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]
}
