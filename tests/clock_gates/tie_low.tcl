# Copy of a split database with one copy's test input tied low

read_db $::env(DATABASE)
set block [ord::get_db_block]

# Find the first copy
set copy ""
foreach inst [$block getInsts] {
    if {[regexp {_split\d+$} [$inst getName]]} {
        set copy $inst
        break
    }
}
if {$copy eq ""} {
    puts "tie low: no copy in $::env(DATABASE)"
    exit 1
}

# Tie its test input to a new low tie cell
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1] test_tie_low]
set low [odb::dbNet_create $block test_tie_low_net]
[$tie findITerm LO] connect $low
set pin [$copy findITerm SCE]
$pin disconnect
$pin connect $low
puts "tie low: [$copy getName]/SCE tied low"
write_db $::env(OUTPUT)
