# Netlist of the start database

read_db $::env(DATABASE_IN)
set block [ord::get_db_block]

# Leave out fill and tap cells
set removed {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {[[[ord::get_db] findMaster $master] getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend removed $master
    }
}
puts "eco netlist: leaving out [join $removed {, }]"
write_verilog -remove_cells $removed $::env(NETLIST)
