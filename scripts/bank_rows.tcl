# SRAM bank rows of a layout

puts "SRAM rows: reading $::env(DATABASE)"
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc fail {text} {
    puts "SRAM rows: FAIL $text"
    exit 1
}

proc um {value} {
    expr {$value / double($::dbu)}
}

# Report the outline
set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "SRAM rows: die %s x %s um, core from y = %s to %s um" [um [$die dx]] [um [$die dy]] \
    [um [$core yMin]] [um [$core yMax]]]

# Find the SRAMs
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {![$inst isPlaced]} {
        fail "[$inst getName] is not placed"
    }
    lappend srams $inst
}
if {[llength $srams] == 0} {
    fail "$::env(DATABASE) holds no SRAM, no instance of a block master"
}
puts "SRAM rows: [llength $srams] SRAMs found"

# Group the SRAMs by y
# SRAMs whose spans in y overlap stand in one group.
set groups {}
set members {}
set top ""
foreach entry [lsort -integer -index 0 [lmap inst $srams {list [[$inst getBBox] yMin] $inst}]] {
    lassign $entry bottom inst
    if {[llength $members] && $bottom >= $top} {
        lappend groups $members
        set members {}
    }
    if {[llength $members] == 0} {
        set top $bottom
    }
    lappend members $inst
    set top [expr {max($top, [[$inst getBBox] yMax])}]
}
lappend groups $members

# Name each row by its side of the die's middle
# A group narrower than half the core is not a bank row and is left out. On the strip that is the
# pair of statistics banks in the south-east, which the drop along the rows never included.
set middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
set half_core [expr {[$core dx] / 2.0}]
set rows {}
foreach members $groups {
    set boxes [lmap inst $members {$inst getBBox}]
    set low_x [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set high_x [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set low_y [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set high_y [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    set group [format "%d SRAMs from x = %s to %s um and y = %s to %s um" [llength $members] \
        [um $low_x] [um $high_x] [um $low_y] [um $high_y]]
    if {$high_x - $low_x < $half_core} {
        puts "SRAM rows: $group span under half the core's width, not a row"
        continue
    }
    if {$low_y >= $middle} {
        set side north
    } elseif {$high_y <= $middle} {
        set side south
    } else {
        fail "$group cross the die's middle at y = [um $middle] um"
    }
    if {[dict exists $rows $side]} {
        fail "$group form a second row on the $side side"
    }

    # Bound the row by its edge facing the band
    # The side at the core's edge stays open, so that the row takes in its channel.
    if {$side eq "north"} {
        dict set rows north "north:[um $low_y]:"
        puts "SRAM rows: north row of $group, taken from y = [um $low_y] um to the core's north edge at [um [$core yMax]] um"
    } else {
        dict set rows south "south::[um $high_y]"
        puts "SRAM rows: south row of $group, taken from the core's south edge at [um [$core yMin]] um to y = [um $high_y] um"
    }
}
if {[dict size $rows] == 0} {
    fail "the [llength $srams] SRAMs form no row"
}

# Print the rows for the drop check
set found [lmap side {north south} {expr {[dict exists $rows $side] ? [dict get $rows $side] : [continue]}}]
puts "bank rows: [join $found { }]"
