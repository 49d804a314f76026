# Ring clock's tree, balance of the sample clock's leaf trees, then timing repair

check_trunk "the sample clock's tree"

# Build the ring clock's tree and its gated trees
# The list leaves the trunk and the sample clock's trees alone.
set ring_gated [gated_nets ring_clk]
puts "clock tree: building ring_clk and [llength $ring_gated] gated nets"
clock_tree_synthesis -clk_nets [concat ring_clk $ring_gated] -max_skew 0.25 -no_gate_clones -apply_ndr none
check_trunk "the ring clock's tree"
detailed_placement
estimate_parasitics -placement

# Save the trees as the builder left them
write_db $::env(PCA_BUILD)/cts_trees.odb

# Find the nets that drive clock pins of registers and SRAMs, below the taps
# A buffer, an inverter or a clock gate passes the search on to its output's net.
proc leaf_nets {tap_names} {
    set block [ord::get_db_block]
    set leaves {}
    set queue [lmap name $tap_names {$block findNet $name}]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set sinks {}
        set ::leaf_pure([$net getName]) 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
            if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter] || [get_property $cell is_clock_gate])} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
                set ::leaf_pure([$net getName]) 0
                continue
            }
            lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        }
        if {[llength $sinks]} {
            lappend leaves [$net getName] $sinks
        }
    }
    return $leaves
}

# Find a net's driving instance, and an instance's clock input
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc clock_input {inst} {
    foreach pin {A CLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

proc arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

# Delay of a balance cell at ss with a load, from the settings' lines
proc cell_delay {cell load} {
    foreach {name base slope} $::clock_delay_cells {
        if {$name eq $cell} {
            return [expr {$base + $slope * $load}]
        }
    }
    return 0.0
}

# Load of a leaf's sinks: their clock pins and a Steiner estimate of the wire over their box
proc leaf_load {block sinks} {
    set xs {}
    set ys {}
    foreach pin $sinks {
        set box [[$block findInst [file dirname $pin]] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2000.0}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set wire [expr {0.7 * sqrt([llength $sinks]) * $span / 2.0}]
    return [list [expr {[llength $sinks] * $::clock_register_pin_pf + $wire * $::clock_leaf_wire_pf_um}] \
        [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Pick the delay cell that comes nearest to a delay without passing it by more than the tolerance
# A cell that drives registers must be a strong clock buffer, whose slew at a register's clock pin
# stays within the limit. The weaker cells and the delay buffers drive one clock input alone.
proc nearest_cell {wanted load tolerance {drives registers}} {
    set best ""
    set best_delay 0.0
    foreach {cell base slope} $::clock_delay_cells {
        set strong [expr {[lsearch $::env(CLOCK_BALANCE_STRONG) $cell] >= 0}]
        if {$strong != ($drives eq "registers")} continue
        set delay [cell_delay $cell $load]
        if {$delay > $wanted + $tolerance} continue
        if {$best eq "" || abs($wanted - $delay) < abs($wanted - $best_delay)} {
            set best $cell
            set best_delay $delay
        }
    }
    return $best
}

# Balance the leaf nets under a clock's roots to one target at ss
# The target is the latest leaf's mean arrival in the first round less the reach, the share of the
# spread that the balance leaves below it, and it stays fixed. An early leaf gets the delay cell whose
# delay with the leaf's load comes nearest to its lead, ahead of its registers. A later round sizes each balance cell again by its measured
# delay, or puts a second cell ahead of it where no single cell closes the lead, so that the leaf
# ends within the tolerance of the target.
proc balance_clock {label roots} {
    set block [ord::get_db_block]
    set tolerance $::env(CLOCK_BALANCE_TOLERANCE)
    set target ""
    for {set round 1} {$round <= $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
        set ::clock_tree_built 1
        read_sdc $::env(PCA_CONSTRAINTS)
        set_propagated_clock [all_clocks]
        set leaves [leaf_nets $roots]
        set means {}
        set all {}
        foreach {net sinks} $leaves {
            set values [lmap pin $sinks {arrival $pin}]
            lappend all {*}$values
            dict set means $net [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
        }
        if {$target eq ""} {
            set target [expr {[tcl::mathfunc::max {*}[dict values $means]] - $::env(CLOCK_BALANCE_REACH)}]
        }
        puts [format "clock balance: %s round %d, %d leaf nets, %d sinks, %.3f to %.3f ns, target %.3f ns" $label $round \
            [dict size $means] [llength $all] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $target]
        set inserted 0
        set resized 0
        foreach {net sinks} $leaves {
            set lead [expr {$target - [dict get $means $net]}]
            if {abs($lead) <= $tolerance} continue

            # Find the leaf's balance cell: its driver, or the cell ahead of its driver's clock input
            set driver [net_driver [$block findNet $net]]
            if {$driver eq ""} continue
            set input [clock_input $driver]
            set balance ""
            if {[string match clk_balance* [$driver getName]]} {
                set balance $driver
                set load [lindex [leaf_load $block $sinks] 0]
                set drives registers
            } elseif {$input ne "" && [$input getNet] ne "NULL"} {
                set ahead [net_driver [$input getNet]]
                if {$ahead ne "" && [string match clk_balance* [$ahead getName]]} {
                    set balance $ahead
                    set load 0.005
                    set drives input
                }
            }

            # Size a balance cell again by its measured delay
            if {$balance ne ""} {
                set cell [[$balance getMaster] getName]
                set measured [expr {[arrival [$balance getName]/X] - [arrival [$balance getName]/A]}]
                set scale [expr {$measured / max(0.05, [cell_delay $cell $load])}]
                set best [nearest_cell [expr {($measured + $lead) / $scale}] $load [expr {$tolerance / $scale}] $drives]

                # Take the fastest cell of its kind where even that passes the target
                if {$best eq "" && $lead < -$tolerance} {
                    set fastest ""
                    foreach {candidate base slope} $::clock_delay_cells {
                        if {([lsearch $::env(CLOCK_BALANCE_STRONG) $candidate] >= 0) != ($drives eq "registers")} continue
                        if {$fastest eq "" || [cell_delay $candidate $load] < [cell_delay $fastest $load]} {
                            set fastest $candidate
                        }
                    }
                    set best $fastest
                }
                if {$best ne "" && $best ne $cell} {
                    replace_cell [$balance getName] $best
                    incr resized
                    continue
                }
                set driver $balance
                set input [$balance findITerm A]
            }

            # Put a delay cell ahead of the leaf's registers
            # Where the lead is longer than a strong buffer gives or no cell fits the leaf's load, and for
            # an SRAM's clock pin, which would load the cell, the cell goes ahead of the clock input of the
            # buffer or gate that drives the leaf instead, but only where that driver has no gate or
            # buffer among its loads, whose own leaves the cell would delay too.
            if {$lead <= $tolerance} continue
            set macro 0
            foreach pin $sinks {
                if {[[[$block findInst [file dirname $pin]] getMaster] isBlock]} {
                    set macro 1
                }
            }
            lassign [leaf_load $block $sinks] load x y
            set strongest 0.0
            foreach cell $::env(CLOCK_BALANCE_STRONG) {
                set strongest [expr {max($strongest, [cell_delay $cell $load])}]
            }
            set best [expr {$macro || $lead > $strongest + $tolerance ? "" : [nearest_cell $lead $load $tolerance registers]}]
            set pins $sinks
            if {$best eq "" && !$::leaf_pure($net) && !$macro} {
                set best [nearest_cell $lead $load $tolerance registers]
            }
            if {$best eq "" && $input ne "" && $::leaf_pure($net)} {
                set best [nearest_cell $lead 0.005 $tolerance input]
                set pins [list [$driver getName]/[[$input getMTerm] getName]]
                set box [$driver getBBox]
                set x [expr {[$box xMin] / 1000.0}]
                set y [expr {[$box yMin] / 1000.0}]
            }
            if {$best eq ""} continue
            insert_buffer -buffer_cell $best -load_pins [get_pins $pins] -location [list $x $y] \
                -buffer_name clk_balance -net_name clk_balance_net
            incr inserted
        }
        puts "clock balance: $label round $round gave $inserted leaf nets a delay cell and sized $resized again"
        if {!$inserted && !$resized} break
        detailed_placement
        estimate_parasitics -placement
    }
}

balance_clock clk $::clock_tap_names
balance_clock ring_clk ring_clk
check_trunk "the balance"

# Hold the balanced trees through timing repair
# The repair resizes and removes buffers that it did not place itself, the tree's included, which
# undoes the balance. The tree's cells are held for the repair behind the tree and freed after it.
set block [ord::get_db_block]
set held {}
foreach {net sinks} [concat [leaf_nets $::clock_tap_names] [leaf_nets ring_clk]] {
    set inst [lindex [lmap iterm [[$block findNet $net] getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
    while {$inst ne "" && [$inst getName] ni $::clock_trunk_names && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            set input [$inst findITerm CLK]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set inst [lindex [lmap iterm [[$input getNet] getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
    }
}
puts "clock balance: [llength $held] tree cells held for timing repair"

# Repair setup and hold behind the tree
source $::env(PROJECT_ROOT)/v2/flow/cts_repair.tcl
check_trunk "timing repair"
foreach inst $held {
    $inst setDoNotTouch 0
}
