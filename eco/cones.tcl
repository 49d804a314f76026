# Cone copy of the ECO

read_db $::env(DATABASE_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Find an instance or net by the name that a written netlist gives
# The database keeps brackets inside names escaped.
proc find_object {kind name} {
    set object [$::block find$kind $name]
    if {$object eq "NULL"} {
        set object [$::block find$kind [string map {[ \\[ ] \\]} $name]]
    }
    if {$object eq "NULL"} {
        utl::error ECO 1 "no [string tolower $kind] $name in the database"
    }
    return $object
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Count the loads of a net that carry a signal
# Antenna diodes are no loads.
proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
            incr count
        }
    }
    return $count
}

set changed_nets {}
proc touch {net} {
    dict set ::changed_nets $net 1
}
set added {}
set removed {}

# Keep the start placement for the check after placement
set start {}
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# Remove fillers and metal fill
set fillers [llength [lmap inst [$block getInsts] {expr {[[$inst getMaster] getType] eq "CORE_SPACER" ? 1 : [continue]}}]]
remove_fillers
set fills [llength [$block getFills]]
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        utl::error ECO 2 "filler [$inst getName] is left"
    }
}
puts "eco cones: $fillers fillers and $fills fill shapes removed"

# Read the plan
set channel [open $::env(PLAN)]
set plan [lmap line [split [string trimright [read $channel] \n] \n] {split $line \t}]
close $channel
puts "eco cones: [llength $plan] lines in the plan"

# Choose a prefix for new names
# A database that an earlier ECO made holds its cells, so each round takes a prefix of its own.
set prefix eco_
for {set round 2} {[llength [lsearch -all -inline [lmap inst [$block getInsts] {$inst getName}] ${prefix}*]]} {incr round} {
    set prefix eco${round}_
}
puts "eco cones: new cells and nets named ${prefix}*"

# Remove the registers that the new netlist lacks
# The register's successor in its scan chain takes the register's own scan input.
foreach line $plan {
    if {[lindex $line 0] ne "remove_register"} continue
    set inst [find_object Inst [lindex $line 1]]
    set scan_in [[$inst findITerm SCD] getNet]
    set output [[$inst findITerm Q] getNet]
    set successors 0
    if {$output ne "NULL"} {
        foreach iterm [$output getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD" && [$iterm getInst] ne $inst} {
                $iterm disconnect
                $iterm connect $scan_in
                touch $scan_in
                incr successors
            }
        }
        if {!$successors} {
            utl::error ECO 3 "register [$inst getName] has no successor in its chain on its own output"
        }
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName] "register of the old netlist"]
    odb::dbInst_destroy $inst
    foreach net $inputs {
        touch $net
    }
    if {$output ne "NULL"} {
        touch $output
    }
}

# Find a master and its scan twin
proc find_master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        utl::error ECO 4 "no cell $name"
    }
    return $master
}

# Add the registers that the new netlist adds
# Each joins the scan chain of its clock just ahead of a register of the same clock, on that
# register's clock net. A register whose scan input comes from its own data input is a
# synchronizer's follower, and is passed over so that the first stage still feeds one flip-flop.
set location {}
foreach line $plan {
    if {[lindex $line 0] ne "add_register"} continue
    lassign $line - name master_name clock_pin siblings
    set master [find_master [regsub {__(e?df)} $master_name {__s\1}]]
    set sibling ""
    foreach candidate [split $siblings ,] {
        set inst [find_object Inst $candidate]
        if {[[$inst findITerm SCD] getNet] ne [[$inst findITerm D] getNet]} {
            set sibling $inst
            break
        }
    }
    if {$sibling eq ""} {
        utl::error ECO 5 "no register can take $name into its scan chain"
    }
    set inst [odb::dbInst_create $block $master $name]
    set clock [[$sibling findITerm $clock_pin] getNet]
    [$inst findITerm $clock_pin] connect $clock
    [$inst findITerm SCE] connect [[$sibling findITerm SCE] getNet]
    set scan_in [[$sibling findITerm SCD] getNet]
    [$sibling findITerm SCD] disconnect
    [$inst findITerm SCD] connect $scan_in
    set output [odb::dbNet_create $block "${prefix}net_[string map {[ _ ] _ . _ $ _} $name]"]
    [$inst findITerm Q] connect $output
    [$sibling findITerm SCD] connect $output
    foreach net [list $clock $scan_in $output] {
        touch $net
    }
    dict set location [$inst getName] [center $sibling]
    lappend added [list $name [$master getName] "register, scan ahead of [$sibling getName]"]
}

# Locate an anchor of the plan
proc anchor_center {anchor} {
    lassign [split $anchor :] kind name
    if {$kind eq "port"} {
        set bterm [$::block findBTerm $name]
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set inst [find_object Inst $name]
    if {[dict exists $::location [$inst getName]]} {
        return [dict get $::location [$inst getName]]
    }
    return [center $inst]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Turn a reference of the plan into a net of the database
# A net that the layout has already is taken where its driver lies nearest to the anchor.
set new_nets {}
proc resolve {reference anchor} {
    set kind [lindex [split $reference :] 0]
    set name [string range $reference [expr {[string length $kind] + 1}] end]
    switch $kind {
        net {
            if {![dict exists $::new_nets $name]} {
                dict set ::new_nets $name [odb::dbNet_create $::block "${::prefix}net_$name"]
            }
            return [dict get $::new_nets $name]
        }
        db {
            set here [anchor_center $anchor]
            set best ""
            foreach candidate [split $name ,] {
                set net [find_object Net $candidate]
                set driver [net_driver $net]
                if {$driver eq "NULL"} continue
                set gap [distance $here [center [$driver getInst]]]
                if {$best eq "" || $gap < [lindex $best 0]} {
                    set best [list $gap $net]
                }
            }
            if {$best eq ""} {
                utl::error ECO 6 "no driven net among $name"
            }
            return [lindex $best 1]
        }
        q - qn {
            set inst [find_object Inst $name]
            set pin [$inst findITerm [expr {$kind eq "q" ? "Q" : "Q_N"}]]
            if {$pin eq "NULL"} {
                # Invert the true output where the register has no complement
                set inverter [odb::dbInst_create $::block [find_master sky130_fd_sc_hd__inv_2] "${::prefix}qn_[llength $::added]"]
                [$inverter findITerm A] connect [resolve q:$name $anchor]
                set net [odb::dbNet_create $::block "${::prefix}net_qn_[llength $::added]"]
                [$inverter findITerm Y] connect $net
                lappend ::added [list [$inverter getName] sky130_fd_sc_hd__inv_2 "complement of $name"]
                dict set ::location [$inverter getName] [center $inst]
                return $net
            }
            if {[$pin getNet] eq "NULL"} {
                $pin connect [odb::dbNet_create $::block "${::prefix}net_q_[llength $::added]_[$inst getId]"]
            }
            return [$pin getNet]
        }
        in {
            # Take the port's input buffer where it has one
            set net [[find_object BTerm $name] getNet]
            set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            if {[llength $loads] == 1} {
                set inst [[lindex $loads 0] getInst]
                set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
                if {[llength $outputs] == 1 && [string match *__buf_* [[$inst getMaster] getName]]} {
                    return [[lindex $outputs 0] getNet]
                }
            }
            return $net
        }
        macro {
            lassign [split $name :] inst pin
            set iterm [[find_object Inst $inst] findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                utl::error ECO 7 "macro pin $inst/$pin has no net"
            }
            return [$iterm getNet]
        }
    }
    utl::error ECO 8 "reference $reference is not understood"
}

# Copy the cones
# The plan lists each cell after the cells that drive it, so a cell starts between its anchor and
# its drivers, and detailed placement then finds it a free site.
foreach line $plan {
    if {[lindex $line 0] ne "cell"} continue
    set name $prefix[string range [lindex $line 1] 4 end]
    set anchor [lindex $line 3]
    if {[$block findInst $name] ne "NULL"} {
        utl::error ECO 9 "cell $name is in the database already"
    }
    set inst [odb::dbInst_create $block [find_master [lindex $line 2]] $name]
    set points [list [anchor_center $anchor] [anchor_center $anchor]]
    foreach {pin reference} [lrange $line 4 end] {
        if {$reference eq "-"} continue
        set net [resolve $reference $anchor]
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            utl::error ECO 10 "cell $name has no pin $pin"
        }
        $iterm connect $net
        touch $net
        if {[$iterm isInputSignal]} {
            set driver [net_driver $net]
            if {$driver ne "NULL"} {
                set source [$driver getInst]
                lappend points [expr {[dict exists $location [$source getName]] ? [dict get $location [$source getName]] : [center $source]}]
            }
        }
    }
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    dict set location $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    lappend added [list $name [lindex $line 2] "cone of [lindex [split $anchor :] 1]"]
}

# Reconnect the changed ends
foreach line $plan {
    if {[lindex $line 0] ne "end"} continue
    lassign $line - kind owner pin reference
    set net [resolve $reference [expr {$kind eq "port" ? "port:$owner" : "inst:$owner"}]]
    if {$kind eq "port"} {
        # Feed the port's output buffer, or the port itself
        set bterm [find_object BTerm $owner]
        set old [$bterm getNet]
        set driver [net_driver $old]
        if {$driver ne "NULL" && [string match *__buf_* [[[$driver getInst] getMaster] getName]]} {
            set iterm [[$driver getInst] findITerm A]
            set old [$iterm getNet]
            $iterm disconnect
            $iterm connect $net
        } else {
            $bterm disconnect
            $bterm connect $net
        }
    } else {
        set iterm [[find_object Inst $owner] findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $net
    }
    touch $net
    if {$old ne "NULL"} {
        touch $old
    }
    puts "eco cones: $kind $owner $pin now on [$net getName]"
}

# Sweep the logic that drives nothing now
# Registers, clock gates and macros stay. A swept net takes its antenna diodes along.
set work [dict keys $changed_nets]
set destroyed {}
while {[llength $work]} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    if {[dict exists $destroyed $net] || [load_count $net]} continue
    set driver [net_driver $net]
    set inputs {}
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master getType] eq "BLOCK" || [$inst isDoNotTouch]} continue
        set busy 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [load_count [$iterm getNet]]} {
                set busy 1
            }
        }
        if {$busy} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        lappend removed [list [$inst getName] [$master getName] "drives nothing"]
        odb::dbInst_destroy $inst
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
            lappend removed [list [$inst getName] [[$inst getMaster] getName] "diode of a swept net"]
            odb::dbInst_destroy $inst
        }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict set destroyed $net 1
        dict unset changed_nets $net
        odb::dbNet_destroy $net
    }
    foreach input $inputs {
        touch $input
        lappend work $input
    }
}
puts "eco cones: [llength $added] cells added, [llength $removed] removed"

# Connect the supply pins of the new cells
global_connect

# Place the new cells with every start cell locked
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $location $name]} {
        lassign [dict get $location $name] x y
        set master [$inst getMaster]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && [lindex [dict get $start $name] 2] eq "PLACED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement

# Check that no start cell moved
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} continue
    lassign [dict get $start $name] place orient status
    if {[$inst getLocation] ne $place || [$inst getOrient] ne $orient || [$inst getPlacementStatus] ne $status} {
        puts "eco cones: start cell $name moved from $place $orient $status"
        incr moved
    }
}
if {$moved} {
    utl::error ECO 11 "$moved start cells moved"
}
puts "eco cones: no start cell moved"

# Write the record and the changed nets
set channel [open $::env(RECORD) w]
puts $channel "change\tname\tcell\treason"
foreach entry $added {
    puts $channel "added\t[join $entry \t]"
}
foreach entry $removed {
    puts $channel "removed\t[join $entry \t]"
}
set names [lsort [lmap net [dict keys $changed_nets] {$net getName}]]
foreach name $names {
    puts $channel "net\t$name\t\t"
}
close $channel
set channel [open $::env(NETS_OUT) w]
puts $channel [join $names \n]
close $channel
puts "eco cones: [llength $names] nets with changed pins"

write_db $::env(DATABASE_OUT)
