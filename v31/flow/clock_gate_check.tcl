# Check of the split clock gates

# Read the library and the database where the script runs alone
if {[ord::get_db_block] eq "NULL"} {
    read_liberty $::env(SLOW_LIB)
    read_db $::env(DATABASE)
}

# Find the net that drives a pin's net through buffers and inverters, and the inverters on the way
# Repairs put buffers and inverter pairs on the enable and test nets, so a copy and its original may
# stand on different branches of one source.
proc source_net {net} {
    set inverted 0
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        set cell [lindex [get_lib_cells -quiet */[[$driver getMaster] getName]] 0]
        if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} break
        if {[get_property $cell is_inverter]} {
            set inverted [expr {!$inverted}]
        }
        set input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set input $iterm
            }
        }
        if {$input eq ""} break
        set net [$input getNet]
    }
    if {$net eq "NULL"} {
        return [list nothing $inverted]
    }
    return [list [$net getName] $inverted]
}

proc describe {source} {
    lassign $source name inverted
    return [expr {$inverted ? "$name inverted" : $name}]
}

# Compare each copy's enable and test inputs with its original's
set block [ord::get_db_block]
set copies 0
set faults 0
foreach inst [$block getInsts] {
    if {![regexp {^(.*)_split(\d+)$} [$inst getName] -> original_name index]} continue
    incr copies
    set original [$block findInst $original_name]
    if {$original eq "NULL"} {
        puts "clock gate check: FAIL [$inst getName] has no original $original_name"
        incr faults
        continue
    }
    foreach pin {GATE SCE} {
        set copy_pin [$inst findITerm $pin]
        set original_pin [$original findITerm $pin]
        if {$copy_pin eq "NULL" || $original_pin eq "NULL"} {
            puts "clock gate check: FAIL [$inst getName] or its original has no pin $pin"
            incr faults
            continue
        }
        set copy_source [source_net [$copy_pin getNet]]
        set original_source [source_net [$original_pin getNet]]
        if {[lindex $copy_source 0] eq "nothing" || $copy_source ne $original_source} {
            puts "clock gate check: FAIL [$inst getName]/$pin comes from [describe $copy_source], its original's from [describe $original_source]"
            incr faults
        }
    }
}

# Fail on a fault, and on a layout without copies
if {$copies == 0} {
    puts "clock gate check: FAIL no split clock gate copies found"
    exit 1
}
if {$faults} {
    puts "clock gate check: FAIL $faults faults in $copies copies"
    exit 1
}
puts "clock gate check: PASS $copies copies, each with its original's enable and test sources"
