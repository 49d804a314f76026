# Floorplan targets of the abstract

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

# Read the abstract beside the layout
read_lef -library $::env(ABSTRACT)
set macro NULL
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findMaster pca] ne "NULL"} {
        set macro [$lib findMaster pca]
    }
}
if {$macro eq "NULL"} {
    fail "no macro pca in $::env(ABSTRACT)"
    puts "floorplan check: FAILED, $failures problems"
    exit 1
}

# Check the outline against the die
set die [$block getDieArea]
set width [$macro getWidth]
set height [$macro getHeight]
if {$width != [$die dx] || $height != [$die dy]} {
    fail [format "abstract is %.2f x %.2f um, the die %.2f x %.2f um" [um $width] [um $height] [um [$die dx]] [um [$die dy]]]
} else {
    pass [format "abstract outline %.2f x %.2f um, as the die" [um $width] [um $height]]
}
if {[$macro getType] ne "BLOCK"} {
    fail "abstract class [$macro getType], expected BLOCK"
}

# Check that the abstract has every port of the layout
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pin [$macro findMTerm $name]
    if {$pin eq "NULL"} {
        fail "port $name has no pin in the abstract"
    } elseif {[$pin getSigType] ne [$bterm getSigType] || [$pin getIoType] ne [$bterm getIoType]} {
        fail "pin $name is [$pin getIoType] [$pin getSigType], the port [$bterm getIoType] [$bterm getSigType]"
    }
}
if {[llength [$macro getMTerms]] != [llength [$block getBTerms]]} {
    fail "abstract has [llength [$macro getMTerms]] pins, the layout [llength [$block getBTerms]] ports"
}

# Check signal pin sides and layers
set before $failures
set signals 0
foreach pin [$macro getMTerms] {
    set name [$pin getName]
    if {[$pin getSigType] in {POWER GROUND}} continue
    incr signals
    if {$name in {clk rst_n} || [string match {s_axis_*} $name]} {
        set wanted west
    } elseif {[string match {m_axis_*} $name]} {
        set wanted east
    } else {
        set wanted south
    }
    set shapes 0
    foreach mpin [$pin getMPins] {
        foreach box [$mpin getGeometry] {
            incr shapes
            set layer [[$box getTechLayer] getName]
            if {[$box xMin] <= 0} {
                set side west
            } elseif {[$box xMax] >= $width} {
                set side east
            } elseif {[$box yMin] <= 0} {
                set side south
            } elseif {[$box yMax] >= $height} {
                set side north
            } else {
                set side inside
            }
            if {$side ne $wanted} {
                fail "pin $name on the $side side, expected $wanted"
            }
            if {$layer ni {met2 met3}} {
                fail "pin $name on $layer"
            }
        }
    }
    if {!$shapes} {
        fail "pin $name has no shape"
    }
}
if {$failures == $before} {
    pass "$signals signal pins on their sides, on met2 or met3"
}

# Check the supply pins
# Each is a set of met5 straps that run the whole width, so that the chip feeds them at both ends.
foreach {name use} {VDD POWER VSS GROUND} {
    set pin [$macro findMTerm $name]
    if {$pin eq "NULL" || [$pin getSigType] ne $use} {
        fail "no $use pin $name"
        continue
    }
    set straps 0
    foreach mpin [$pin getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            if {$layer ne "met5"} {
                fail "supply pin $name has a shape on $layer"
            } elseif {[$box xMin] <= 0 && [$box xMax] >= $width} {
                incr straps
            }
        }
    }
    if {$straps == 0} {
        fail "supply pin $name has no met5 strap across the block"
    } else {
        pass "supply pin $name: $straps met5 straps across the block"
    }
}

# Check the obstructions
# The routed layers are closed over the whole outline, and met5 stays open between the straps.
set before $failures
set covered {}
foreach box [$macro getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {$layer eq "met5"} {
        fail "abstract obstructs met5"
    }
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
        dict set covered $layer 1
    }
}
foreach layer {li1 met1 met2 met3 met4} {
    if {![dict exists $covered $layer]} {
        fail "abstract leaves $layer open"
    }
}
if {$failures == $before} {
    pass "li1 and met1 to met4 obstructed over the outline, met5 open"
}

if {$failures} {
    puts "floorplan check: FAILED, $failures problems"
    exit 1
}
puts "floorplan check: abstract passed"
