# Floorplan and scan targets of the placed design

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {text} {
    puts "floorplan check: FAIL $text"
    incr ::failures
}

proc pass {text} {
    puts "floorplan check: ok   $text"
}

proc um {value} {
    expr {double($value) / $::dbu}
}

# Read the flow's settings
set settings {}
set channel [open $::env(PROJECT_ROOT)/$::env(FLOW_DIR)/config.mk]
foreach line [split [read $channel] \n] {
    if {[regexp {^export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $channel
set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]

# Check the outline against the fixed die and core
set die [$block getDieArea]
set die_box [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
set core_box [list $core_lx $core_ly $core_ux $core_uy]
foreach {name box} [list DIE_AREA $die_box CORE_AREA $core_box] {
    set wanted [dict get $settings $name]
    set equal [expr {[llength $wanted] == 4}]
    foreach actual $box expected $wanted {
        if {$expected eq "" || abs($actual - $expected) > 0.001} { set equal 0 }
    }
    if {!$equal} {
        fail [format "%s is %s, expected %s" $name [lmap value $box {format %.3f $value}] $wanted]
    }
}
set die_width [expr {[lindex $die_box 2] - [lindex $die_box 0]}]
set die_height [expr {[lindex $die_box 3] - [lindex $die_box 1]}]
set aspect [expr {$die_width / $die_height}]
set aspect_range {3.48 3.52}
if {[dict exists $settings DIE_ASPECT_RANGE]} {
    set aspect_range [dict get $settings DIE_ASPECT_RANGE]
}
lassign $aspect_range aspect_low aspect_high
if {$aspect < $aspect_low || $aspect > $aspect_high} {
    fail [format "die aspect %.4f, expected %s to %s" $aspect $aspect_low $aspect_high]
} else {
    pass [format "die %.2f x %.2f um, %.0f um2, aspect %.4f, long side east-west" \
        $die_width $die_height [expr {$die_width * $die_height}] $aspect]
}

# Check the utilization at the floorplan
# Synthesized cells and macros over the fixed core. The outline was sized for FLOORPLAN_UTILIZATION
# from the frozen netlist, so a later netlist may move it by a point at most.
set channel [open $::env(SYNTH_REPORT)]
set report [read $channel]
close $channel
if {![regexp {(\d+)\s+([\d.]+)\s+cells} $report -> count synthesized_area]} {
    fail "no area in $::env(SYNTH_REPORT)"
} else {
    set utilization [expr {$synthesized_area / ($core_width * $core_height)}]
    set target [dict get $settings FLOORPLAN_UTILIZATION]
    if {abs($utilization - $target) > 0.01} {
        fail [format "utilization %.1f%%, expected %.1f%%" [expr {100 * $utilization}] [expr {100 * $target}]]
    } else {
        pass [format "utilization %.1f%% of %.0f um2 synthesized" [expr {100 * $utilization}] $synthesized_area]
    }
}

# Find the SRAMs and check the manufacturing grid
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set banks {}
set statistics {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[regexp {^u_ref_store\.g_bank\\?\[(\d+)\\?\]\.} $name -> bank]} {
        dict set banks $bank $inst
    } elseif {[regexp {^u_stats\.u_sram_(phase|amplitude)\.} $name -> kind]} {
        dict set statistics $kind $inst
    } else {
        fail "macro $name is neither a reference nor a statistics bank"
    }
    if {[[$inst getBBox] xMin] % $grid || [[$inst getBBox] yMin] % $grid} {
        fail "$name is off the manufacturing grid"
    }
}
if {[dict size $banks] != 8 || [dict size $statistics] != 2} {
    fail "[dict size $banks] reference banks and [dict size $statistics] statistics banks"
}

# Find the macro edge nearest a pin
proc pin_side {inst pin_name} {
    set box [$inst getBBox]
    set pin [$inst findITerm $pin_name]
    if {$pin eq "NULL"} {
        return missing
    }
    set shape [$pin getBBox]
    set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
    set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
    set distances [list \
        south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}] \
        west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}]]
    set side ""
    set nearest ""
    foreach {name distance} $distances {
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            set side $name
        }
    }
    return $side
}

# Find the die edge that a pin shape touches
proc die_side {box} {
    set die [[ord::get_db_block] getDieArea]
    if {[$box xMin] <= [$die xMin]} {
        return west
    } elseif {[$box xMax] >= [$die xMax]} {
        return east
    } elseif {[$box yMin] <= [$die yMin]} {
        return south
    } elseif {[$box yMax] >= [$die yMax]} {
        return north
    }
    return inside
}

# Check the macro rows by the outline's rules
# FLOORPLAN_RULES names the outline, and the strip's rules hold where the flow sets none.
set rules strip
if {[dict exists $settings FLOORPLAN_RULES]} {
    set rules [dict get $settings FLOORPLAN_RULES]
}
set rules_file $::env(PROJECT_ROOT)/scripts/check_floorplan_$rules.tcl
if {[file exists $rules_file]} {
    source $rules_file
} else {
    fail "no rules file for FLOORPLAN_RULES $rules"
}

# Check pin sides and layers
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[string match {clk} $name] || [string match {rst_n} $name] || [string match {s_axis_*} $name]} {
        set wanted west
    } elseif {[string match {m_axis_*} $name]} {
        set wanted east
    } else {
        set wanted south
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set side [die_side $box]
            if {$side ne $wanted} {
                fail "pin $name on the $side side, expected $wanted"
            }
            if {$layer ni {met2 met3}} {
                fail "pin $name on $layer"
            }
        }
    }
}
pass "signal pins checked for sides and met2 or met3"

# Check the routing layers
# Signals route on met1 to met4, and met5 holds only the supply straps.
if {[dict get $settings MAX_ROUTING_LAYER] ne "met4" || [dict get $settings MIN_ROUTING_LAYER] ne "met1"} {
    fail "routing layers [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], expected met1 to met4"
}
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} continue
            if {[[$shape getTechLayer] getName] eq "met5" && !$supply} {
                fail "signal net [$net getName] has met5 shapes"
            }
        }
    }
    if {$supply} {
        set straps 0
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia] && [[$shape getTechLayer] getName] eq "met5"} { incr straps }
            }
        }
        if {$straps == 0} {
            fail "supply net [$net getName] has no met5 straps"
        }
    }
}
pass "routing layers met1 to met4, met5 for supply only"

# Check the sign-off feed points against the straps
# The sign-off configuration must list both ends of every met5 strap, as the floorplan step writes them.
set channel [open $::env(PROJECT_ROOT)/$::env(SIGNOFF_CONFIG)]
set configuration [read $channel]
close $channel
set channel [open $::env(PCA_BUILD)/power_sources.toml]
foreach line [split [string trim [read $channel]] \n] {
    if {[string first $line $configuration] < 0} {
        fail "$::env(SIGNOFF_CONFIG) lacks '[string range $line 0 40]...' of $::env(PCA_BUILD)/power_sources.toml"
    } else {
        pass "sign-off feed points [lindex $line 0] at the strap ends"
    }
}
close $channel

# Trace the scan chains
proc clock_root {pin} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$pin getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} { set next [$inst findITerm A] }
        if {$next eq "NULL"} { return "" }
        set pin $next
    }
    return ""
}

# Follow a net through buffers and inverter pairs to the scan inputs it feeds
proc scan_loads {net {inverted 0}} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]] && !$inverted} {
            lappend ::scan_ends [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SCD"} {
            if {$inverted} {
                fail "scan input of [$inst getName] is inverted"
            }
            lappend found $inst
        } elseif {$pin eq "A" && [regexp {__(buf|bufbuf|clkbuf|clkdlybuf\w+|dlygate\w+|dlymetal\w+)_\d+$} $master]} {
            lappend found {*}[scan_loads [[$inst findITerm X] getNet] $inverted]
        } elseif {$pin eq "A" && [regexp {__(inv|clkinv|bufinv)_\d+$} $master]} {
            lappend found {*}[scan_loads [[$inst findITerm Y] getNet] [expr {!$inverted}]]
        }
    }
    return $found
}

# Find each chain's ports and flops
set total 0
set counts {}
for {set chain 0} {$chain < 8} {incr chain} {
    set wanted_clock [expr {$chain == 7 ? "ring_clk" : "clk"}]
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
        fail "no port scan_in\[$chain\]"
        continue
    }
    set net [$port getNet]
    set length 0
    set wrong_clock 0
    set ended ""
    while {1} {
        set ::scan_ends {}
        set loads [scan_loads $net]
        if {"scan_out\[$chain\]" in $::scan_ends} {
            set ended "scan_out\[$chain\]"
        }
        if {[llength $loads] != 1} {
            if {[llength $loads] > 1} { fail "chain $chain forks after $length flops" }
            if {$ended eq "" && $length && [info exists ::env(CHECK_DEBUG)]} {
                foreach iterm [$net getITerms] { puts "  [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]" }
            }
            break
        }
        if {$ended ne ""} {
            fail "chain $chain goes on past scan_out\[$chain\]"
            break
        }
        set flop [lindex $loads 0]
        incr length
        if {[clock_root [$flop findITerm CLK]] ne $wanted_clock} { incr wrong_clock }
        set net [[$flop findITerm Q] getNet]
        if {$net eq "NULL" || $length > 100000} break
    }
    # A register whose output feeds one flip-flop's data pin alone may be a synchronizer's first stage
    if {$ended ne "" && $length} {
        set data_loads 0
        set other_loads 0
        foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            switch [[$iterm getMTerm] getName] {
                D { incr data_loads }
                SCD {}
                default { incr other_loads }
            }
        }
        if {$data_loads == 1 && $other_loads == 0} {
            fail "chain $chain ends on [$flop getName], which feeds one register alone"
        }
    }
    if {$ended eq ""} {
        fail "chain $chain does not reach scan_out\[$chain\] ($length flops)"
    } elseif {$wrong_clock} {
        fail "chain $chain has $wrong_clock flops off $wanted_clock"
    } else {
        pass "chain $chain: $length flops on $wanted_clock"
    }
    dict set counts $chain $length
    incr total $length
}

# Check that every flop is on a chain and the sample chains are balanced
set flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} { incr flops }
}
if {$total != $flops} {
    fail "chains hold $total of $flops scan flops"
}
set sample [lmap chain {0 1 2 3 4 5 6} {expr {[dict exists $counts $chain] ? [dict get $counts $chain] : 0}}]
if {[tcl::mathfunc::max {*}$sample] - [tcl::mathfunc::min {*}$sample] > 2} {
    fail "sample chains unbalanced: $sample"
}

# Check that the scan enable is buffered
set enable [[$block findBTerm scan_en] getNet]
set fanout [llength [$enable getITerms]]
if {$fanout > 64} {
    fail "scan_en drives $fanout pins without buffers"
} else {
    pass "scan_en drives $fanout pins, behind buffers"
}

if {$failures} {
    puts "floorplan check: FAILED, $failures problems"
    exit 1
}
puts "floorplan check: passed"
