# Clock tree's own nets, then the repair on the routed wires

# Find the nets whose driver is too weak for the routed wire
# A net counts where a load pin, or with the driver's pin counted too its output, reads over the aim.
# Fixed and dont-touch drivers, and those driven by a port, are left as they are.
proc weak_drivers {block aim clock_nets count_driver} {
    set weak {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        if {[string match clknet_* [$net getName]] != $clock_nets} continue
        set driver ""
        set worst 0.0
        foreach iterm [$net getITerms] {
            set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                if {!$count_driver} continue
            }
            set slew [get_property [get_pins $pin_name] slew_max]
            if {$slew > $worst} {
                set worst $slew
            }
        }
        if {$driver eq "" || $worst <= $aim} continue
        if {!$clock_nets && ([$driver isDoNotTouch] || [$driver getPlacementStatus] in {FIRM LOCKED COVER})} continue
        lappend weak $driver $worst
    }
    return $weak
}

# Give each weak driver the next size up of its own kind
# Drivers that are already the largest of their kind are left in the list that largest names.
proc size_up {weak label {largest ""}} {
    if {$largest ne ""} {
        upvar $largest strongest
        set strongest {}
    }
    set resized {}
    foreach {inst slew} $weak {
        if {$inst in $resized} continue
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*_)(\d+)$} $master -> stem size]} continue
        set next ""
        foreach larger {2 3 4 6 8 12 16} {
            if {$larger > $size && [[ord::get_db] findMaster $stem$larger] ne "NULL"} {
                set next $stem$larger
                break
            }
        }
        if {$next eq ""} {
            puts [format "%s: %s is a %s, the largest of its kind, at %.3f ns of slew" $label [$inst getName] $master $slew]
            if {$largest ne ""} {
                lappend strongest $inst
            }
            continue
        }
        replace_cell [$inst getName] $next
        lappend resized $inst
        puts [format "%s: %s from %s to %s, %.3f ns of slew on its net" $label [$inst getName] $master $next $slew]
    }
    puts "$label: [llength $resized] cells resized"
    return $resized
}

# Shorten the wire of each driver that cannot grow
# A signal net gets a buf_16 halfway between the driver and its loads' centre, which takes the loads.
# A clock net with a single tree cell as its load, such as a clock gate's output, has that cell moved
# halfway to the driver, so that its own branch keeps its levels. Both join the cells whose nets are
# routed again.
proc split_nets {block drivers label} {
    set added {}
    set dbu [$block getDbUnitsPerMicron]
    foreach inst $drivers {
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set output $iterm
            }
        }
        if {$output eq ""} continue
        set net [$output getNet]
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
        if {![llength $loads]} continue
        set x 0.0
        set y 0.0
        foreach iterm $loads {
            set box [[$iterm getInst] getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $loads]}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $loads]}]
        }
        set box [$inst getBBox]
        set middle_x [expr {round(([$box xMin] + $x) / 2.0)}]
        set middle_y [expr {round(([$box yMin] + $y) / 2.0)}]
        set clock [expr {[string match clknet_* [$net getName]] || [string match *clkp* [[$inst getMaster] getName]]}]
        if {$clock} {
            set load [[lindex $loads 0] getInst]
            if {[llength $loads] != 1 || ![regexp {clkbuf|clkinv|__inv_|__buf_} [[$load getMaster] getName]]} {
                puts "$label: [$inst getName]'s clock net has no single tree cell to move"
                continue
            }
            $load setLocation $middle_x $middle_y
            $load setPlacementStatus PLACED
            lappend added $inst $load
            puts [format "%s: %s moved halfway to %s, to (%.1f, %.1f) um" $label [$load getName] [$inst getName] \
                [expr {$middle_x / double($dbu)}] [expr {$middle_y / double($dbu)}]]
            continue
        }
        set location [list [expr {$middle_x / double($dbu)}] [expr {$middle_y / double($dbu)}]]
        set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -net [$net getName] -location $location \
            -buffer_name split_slew -net_name split_slew_net]
        if {[$block findInst $buffer] ne "NULL"} {
            set buffer [$block findInst $buffer]
        } else {
            set buffer [$block findInst [get_full_name $buffer]]
        }
        lappend added $inst $buffer
        puts [format "%s: %s's net split by a buf_16 at (%.1f, %.1f) um" $label [$inst getName] {*}$location]
    }
    return $added
}

# Legalize and route the changed nets again
proc route_again {block resized label} {
    if {![llength $resized]} return
    set before {}
    foreach inst [$block getInsts] {
        dict set before $inst [$inst getLocation]
    }
    detailed_placement
    set nets {}
    foreach inst [$block getInsts] {
        if {$inst ni $resized && [dict get $before $inst] eq [$inst getLocation]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets $net 1
            }
        }
    }
    global_route -start_incremental
    foreach net [dict keys $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -droute_end_iter 64 -verbose 1
    puts "$label: [dict size $nets] nets routed again"
}

# Read the routed wires' parasitics at the maximum rules
# An extraction alone is not seen by the timer, which then reads bare pin loads, so the parasitics go
# through a SPEF file.
proc read_extracted {name} {
    extract_parasitics -ext_model_file $::env(PCA_RC_RULES)
    write_spef $::env(RESULTS_DIR)/$name.spef
    read_spef $::env(RESULTS_DIR)/$name.spef
}

# Size up the clock tree's weak drivers
# The tree builder sizes its cells from placement wires. Where a tree net was routed longer than it
# estimated, or a fanout split left a small cell far from its load, the driver is too weak: an inv_2 on
# 396 um read 0.66 ns of slew at sign-off against 0.5 ns. The repair on the routed wires leaves clock
# cells as they are, so the driver of every tree net with a load pin over CLOCK_SLEW_AIM goes up a
# size here. Its nets and those of any cell that legalizing moves are routed again. This comes first, so
# that the repair sees the clock arrivals that the new sizes give.
# Release 2.1 reads the slews from the global routes' estimate, 0.62 ns on that inv_2's net. Where
# CLOCK_SLEW_SOURCE is extracted, they come from the routed wires at the maximum rules, about 0.95 of
# what sign-off reads (0.08 ns on that net where the extraction did not reach the timer).
set block [ord::get_db_block]
if {[info exists ::env(CLOCK_SLEW_SOURCE)] && $::env(CLOCK_SLEW_SOURCE) eq "extracted"} {
    read_extracted 5_2_tree
} else {
    estimate_parasitics -global_routing
}
set resized [size_up [weak_drivers $block $::env(CLOCK_SLEW_AIM) 1 0] "clock tree"]
route_again $block $resized "clock tree"

# Repair timing and limits on the routed wires
source $::env(PROJECT_ROOT)/tools/routed_repair.tcl

# Size up the signal nets' weak drivers
# The repair on the routed wires can end its rounds with repeaters that it legalized away from their
# places, a buf_2 on 240 um of wire that sign-off reads at 0.80 ns. Where SIGNAL_SLEW_AIM is set, the
# driver of every net with a pin over it, the tree's nets included, goes up a size, on the same
# extraction as sign-off's, for up to three passes, and the count that stays over is printed.
if {[info exists ::env(SIGNAL_SLEW_AIM)]} {
    for {set pass 1} {$pass <= 3} {incr pass} {
        read_extracted 5_2_signals
        set weak [concat [weak_drivers $block $::env(SIGNAL_SLEW_AIM) 0 1] [weak_drivers $block $::env(SIGNAL_SLEW_AIM) 1 1]]
        puts "routed nets: pass $pass, [expr {[llength $weak] / 2}] nets over $::env(SIGNAL_SLEW_AIM) ns"
        set resized [size_up $weak "routed nets" largest]
        lappend resized {*}[split_nets $block $largest "routed nets"]
        if {![llength $resized]} break
        route_again $block $resized "routed nets"
    }
    read_extracted 5_2_signals
    set over [expr {([llength [weak_drivers $block $::env(SIGNAL_SLEW_AIM) 0 1]] + [llength [weak_drivers $block $::env(SIGNAL_SLEW_AIM) 1 1]]) / 2}]
    puts "routed nets: $over nets still over $::env(SIGNAL_SLEW_AIM) ns"
}
