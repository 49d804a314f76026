# Clock tree's own nets, then the repair on the routed wires

# Find tree nets too long for their driver
# The tree builder sized its cells from placement wires, and where a tree net was routed longer than
# it estimated, its driver is too weak: a clkbuf_1 on 137 um of routed wire read 0.60 ns of slew at
# sign-off against 0.5 ns. The repair on the routed wires leaves clock cells as they are, so such a
# driver goes up a size here, and its nets and those of any cell that legalizing moves are routed
# again. This comes first, so that the repair sees the clock arrivals that the new sizes give.
set block [ord::get_db_block]
set bounds $::env(CLOCK_WIRE_BOUNDS)
set weak {}
foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]] || [$net getWire] eq "NULL"} continue
    set length [expr {[[$net getWire] getLength] / double([$block getDbUnitsPerMicron])}]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[dict exists $bounds [$master getName]] && $length > [dict get $bounds [$master getName]]} {
            lappend weak [$iterm getInst] $length
        }
    }
}

# Give each weak driver the next size up
set sizes {1 2 4 8 16}
set resized {}
foreach {inst length} $weak {
    set master [[$inst getMaster] getName]
    regexp {^(.*_)(\d+)$} $master -> stem size
    set next $stem[lindex $sizes [expr {[lsearch $sizes $size] + 1}]]
    replace_cell [$inst getName] $next
    lappend resized $inst
    puts [format "clock tree: %s from %s to %s, %.0f um of routed wire" [$inst getName] $master $next $length]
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
