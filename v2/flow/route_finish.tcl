# Clock tree's own nets, then the repair on the routed wires

# Find tree nets whose driver is too weak for the routed wire
# The tree builder sizes its cells from placement wires. Where a tree net was routed longer than it
# estimated, or a fanout split left a small cell far from its load, the driver is too weak: an inv_2 on
# 396 um read 0.66 ns of slew at sign-off against 0.5 ns. The repair on the routed wires leaves clock
# cells as they are, so the driver of every tree net with a load pin over CLOCK_SLEW_AIM goes up a
# size here. Its nets and those of any cell that legalizing moves are routed again. This comes first, so
# that the repair sees the clock arrivals that the new sizes give.
# The slews come from the global routes' estimate: on that inv_2's net it read 0.62 ns, where this
# session's extraction read 0.08 ns.
set block [ord::get_db_block]
set aim $::env(CLOCK_SLEW_AIM)
estimate_parasitics -global_routing
set weak {}
foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]] || [$net getWire] eq "NULL"} continue
    set driver ""
    set worst 0.0
    foreach iterm [$net getITerms] {
        set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            continue
        }
        set slew [get_property [get_pins $pin_name] slew_max]
        if {$slew > $worst} {
            set worst $slew
        }
    }
    if {$driver ne "" && $worst > $aim} {
        lappend weak $driver $worst
    }
}

# Give each weak driver the next size up of its own kind
set resized {}
foreach {inst slew} $weak {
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
        puts [format "clock tree: %s is a %s, the largest of its kind, at %.3f ns of slew" [$inst getName] $master $slew]
        continue
    }
    replace_cell [$inst getName] $next
    lappend resized $inst
    puts [format "clock tree: %s from %s to %s, %.3f ns of slew on its net" [$inst getName] $master $next $slew]
}
puts "clock tree: [llength $resized] tree cells resized"

# Legalize and route the changed nets again
if {[llength $resized]} {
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
    puts "clock tree: [dict size $nets] nets routed again"
}

# Repair timing and limits on the routed wires
source $::env(PROJECT_ROOT)/tools/routed_repair.tcl
