# Check of the split clock gates

# Read the database where the script runs alone
if {[ord::get_db_block] eq "NULL"} {
    read_db $::env(DATABASE)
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
        set copy_net [$copy_pin getNet]
        set original_net [$original_pin getNet]
        if {$copy_net eq "NULL" || $original_net eq "NULL" || [$copy_net getName] ne [$original_net getName]} {
            set copy_name [expr {$copy_net eq "NULL" ? "nothing" : [$copy_net getName]}]
            set original_name_net [expr {$original_net eq "NULL" ? "nothing" : [$original_net getName]}]
            puts "clock gate check: FAIL [$inst getName]/$pin is on $copy_name, its original's on $original_name_net"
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
puts "clock gate check: PASS $copies copies, each with its original's enable and test nets"
