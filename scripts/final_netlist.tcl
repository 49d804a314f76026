# Final netlist for gate-level simulation

read_db $::env(DATABASE)
set block [ord::get_db_block]

# Leave out fill and tap cells
set removed {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    set type [[[ord::get_db] findMaster $master] getType]
    if {$type in {CORE_SPACER CORE_WELLTAP}} {
        lappend removed $master
    }
}
puts "netlist: leaving out [join $removed {, }]"

write_verilog -remove_cells $removed $::env(NETLIST)
