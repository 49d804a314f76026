# Clock trees with faults for the clock-tree report

read_db $::env(DATABASE)
set block [ord::get_db_block]

# Find the second tap of the trunk, by the clock stage's names
proc second_tap {block} {
    set taps {}
    foreach inst [$block getInsts] {
        if {[string match clk_trunk_tap_* [$inst getName]]} {
            lappend taps [$inst getName]
        }
    }
    set taps [lsort $taps]
    if {[llength $taps] < 2} {
        puts "clock tree break: FAIL the database has [llength $taps] trunk taps"
        exit 1
    }
    return [$block findInst [lindex $taps 1]]
}

switch $::env(FAULT) {
    tap_loads {
        # Cut the tap's net from every cell that it drives
        set tap [second_tap $block]
        set net [[$tap findITerm X] getNet]
        set count 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            $iterm disconnect
            incr count
        }
        puts "clock tree break: [$net getName] cut from its $count loads"
    }
    tap_cell {
        # Remove the tap, which leaves its net without a driver
        set tap [second_tap $block]
        puts "clock tree break: [$tap getName] removed"
        $tap setDoNotTouch 0
        foreach iterm [$tap getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 0
            }
        }
        odb::dbInst_destroy $tap
    }
    clock_ports {
        # Cut both clock ports from the cells that they drive
        foreach name {clk ring_clk} {
            set net [[$block findBTerm $name] getNet]
            $net setDoNotTouch 0
            foreach iterm [$net getITerms] {
                [$iterm getInst] setDoNotTouch 0
                $iterm disconnect
            }
            puts "clock tree break: port $name cut from its loads"
        }
    }
    default {
        puts "clock tree break: FAIL no fault named $::env(FAULT)"
        exit 1
    }
}

write_db $::env(BROKEN_DATABASE)
