# Pins of the 80 MHz part

# Place every signal pin where route-7 has it
# The grade is a drop-in for the 80 MHz part, so its pins keep route-7's layers and shapes, and the
# pin placer leaves them where they are.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set table [open $::env(PIN_TABLE)]
set count 0
while {[gets $table line] >= 0} {
    if {[string match "#*" $line]} continue
    lassign [split $line "\t"] name layer x0 y0 x1 y1
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 50 "the netlist has no port $name"
    }
    foreach old [$bterm getBPins] {
        odb::dbBPin_destroy $old
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [$tech findLayer $layer] $x0 $y0 $x1 $y1
    $pin setPlacementStatus FIRM
    incr count
}
close $table
set signals 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signals
    }
}
if {$count != $signals} {
    utl::error FLW 51 "placed $count pins of $signals signal ports"
}
puts "floorplan: placed $count pins from $::env(PIN_TABLE)"
