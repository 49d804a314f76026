# Scan chain stitching by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trace a clock pin back to its port through buffers and clock gates
proc clock_root {pin} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$pin getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} {
            set next [$inst findITerm A]
        }
        if {$next eq "NULL"} {
            return ""
        }
        set pin $next
    }
    return ""
}

# Sort the scan flops by clock
set domains {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    dict lappend domains [clock_root [$inst findITerm CLK]] $inst
}
foreach root [dict keys $domains] {
    if {$root ni {clk ring_clk}} {
        utl::error FLW 20 "[llength [dict get $domains $root]] scan flops are clocked from '$root'"
    }
}

# Find each register that feeds one other register alone
# A synchronizer's first stage is one. Its follower comes next in the chain, so that the stage
# still feeds one flip-flop and no chain ends on it.
set follower {}
foreach insts [dict values $domains] {
    foreach inst $insts {
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] == 1 && [[lindex $loads 0] getMTerm] ne "NULL"
                && [[[lindex $loads 0] getMTerm] getName] eq "D"
                && [[[lindex $loads 0] getInst] findITerm SCD] ne "NULL"} {
            dict set follower [$inst getName] [[lindex $loads 0] getInst]
        }
    }
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order a set of flops up one side and down the other
# The chain starts and ends at the south edge, where its ports are.
proc order_chain {insts band} {
    set xs [lsort -integer [lmap inst $insts {lindex [center $inst] 0}]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set west {}
    set east {}
    foreach inst $insts {
        lassign [center $inst] x y
        set key [list [expr {$y / $band}] $x [$inst getName] $inst]
        if {$x < $middle} { lappend west $key } else { lappend east $key }
    }
    set ordered {}
    set up [lsort -index 0 -integer -increasing $west]
    set level -1
    set run {}
    foreach side [list $up [lsort -index 0 -integer -decreasing $east]] {
        set runs {}
        set run {}
        set level ""
        foreach key $side {
            if {[lindex $key 0] ne $level} {
                if {[llength $run]} { lappend runs $run }
                set run {}
                set level [lindex $key 0]
            }
            lappend run $key
        }
        if {[llength $run]} { lappend runs $run }
        set forward 1
        foreach run $runs {
            set sorted [lsort -index 1 -integer [expr {$forward ? "-increasing" : "-decreasing"}] $run]
            foreach key $sorted { lappend ordered [lindex $key 3] }
            set forward [expr {!$forward}]
        }
    }
    return $ordered
}

# Keep each first stage's follower right behind it
proc follow {ordered follower} {
    set placed {}
    set result {}
    foreach inst $ordered {
        set name [$inst getName]
        if {[dict exists $placed $name]} continue
        lappend result $inst
        dict set placed $name 1
        while {[dict exists $follower $name]} {
            set next [dict get $follower $name]
            set name [$next getName]
            if {[dict exists $placed $name] || ![dict exists $::chain_of $name]} break
            if {[dict get $::chain_of $name] != [dict get $::chain_of [[lindex $result end] getName]]} break
            lappend result $next
            dict set placed $name 1
        }
    }
    return $result
}

# Remove the logic that drives a net, back to cells that drive something else
proc remove_driver {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        $iterm disconnect
        set busy 0
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set busy 1 }
        }
        if {$busy} continue
        set inputs {}
        foreach other [$inst getITerms] {
            if {[$other isInputSignal] && [$other getNet] ne "NULL"} { lappend inputs [$other getNet] }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            set loads 0
            foreach other [$input getITerms] {
                if {[$other isInputSignal]} { incr loads }
            }
            if {$loads == 0 && [llength [$input getBTerms]] == 0} {
                remove_driver $input
                odb::dbNet_destroy $input
            }
        }
    }
}

# Split the sample clock's flops into seven chains by position
set sample [lsort -index 0 -integer [lmap inst [dict get $domains clk] {list [lindex [center $inst] 0] $inst}]]
set count [llength $sample]
set chains {}
set ::chain_of {}
for {set chain 0} {$chain < 7} {incr chain} {
    set first [expr {$chain * $count / 7}]
    set last [expr {($chain + 1) * $count / 7 - 1}]
    set members [lmap pair [lrange $sample $first $last] {lindex $pair 1}]
    dict set chains $chain $members
    foreach inst $members { dict set ::chain_of [$inst getName] $chain }
}
dict set chains 7 [dict get $domains ring_clk]
foreach inst [dict get $domains ring_clk] { dict set ::chain_of [$inst getName] 7 }

set band [expr {20 * $dbu}]
set ::scan_chains {}
foreach chain [lsort -integer [dict keys $chains]] {
    set ordered [follow [order_chain [dict get $chains $chain] $band] $follower]

    # End the chain on a register that feeds no port and no follower
    # A first stage must feed only its follower, and a port already has its own net.
    for {set end [expr {[llength $ordered] - 1}]} {$end >= 0} {incr end -1} {
        set inst [lindex $ordered $end]
        set net [[$inst findITerm Q] getNet]
        if {[dict exists $follower [$inst getName]]} continue
        if {$net ne "NULL" && [llength [$net getBTerms]]} continue
        break
    }
    if {$end < 0} {
        utl::error FLW 23 "chain $chain has no register that can end it"
    }
    set ordered [concat [lreplace $ordered $end $end] [list [lindex $ordered $end]]]
    dict set ::scan_chains $chain $ordered
}

# Connect scan_in, each flop and scan_out
foreach chain [lsort -integer [dict keys $::scan_chains]] {
    set ordered [dict get $::scan_chains $chain]
    set source [$block findNet "scan_in\[$chain\]"]
    if {$source eq "NULL"} {
        utl::error FLW 21 "no net scan_in\[$chain\]"
    }
    foreach inst $ordered {
        set pin [$inst findITerm SCD]
        if {[$pin getNet] ne "NULL"} { $pin disconnect }
        $pin connect $source
        set q [$inst findITerm Q]
        set source [$q getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block "scan_chain${chain}_[llength [$block getNets]]"]
            $q connect $source
        }
    }

    # Move scan_out from its tie to the last flop
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    remove_driver $old
    if {[llength [$source getBTerms]]} {
        utl::error FLW 22 "chain $chain ends on a net that already drives a port"
    }
    $port connect $source
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
    }
    puts "scan: chain $chain on [lindex {clk clk clk clk clk clk clk ring_clk} $chain], [llength $ordered] flops"
}
