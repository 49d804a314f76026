# Cells and connections of a routed database, for the closure's change list

read_db $::env(DATABASE)
set block [ord::get_db_block]
set channel [open $::env(DUMP) w]

# List each placed cell and each signal pin's net
# Fill cells, taps and other cells without signal pins are left out.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        lappend pins [list [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]]
    }
    if {![llength $pins]} continue
    lassign [$inst getLocation] x y
    puts $channel [join [list cell [$inst getName] [$master getName] $x $y [$inst getOrient] [$inst getPlacementStatus]] \t]
    foreach pin $pins {
        puts $channel [join [list pin [$inst getName] {*}$pin] \t]
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    puts $channel [join [list port [$bterm getName] [expr {$net eq "NULL" ? "" : [$net getName]}]] \t]
}
close $channel
puts "closure dump: $::env(DUMP)"
