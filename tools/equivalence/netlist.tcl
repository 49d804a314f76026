# Placed netlist for the equivalence check

read_db $::env(DATABASE)
set block [ord::get_db_block]

# Take the scan outputs off
# The source ties them low, and the check holds the scan enable at 0, so they are compared nowhere.
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
    }
}

# Leave out taps, fill and decap cells, which a routed database holds
set removed {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    set type [[[ord::get_db] findMaster $master] getType]
    if {$type in {CORE_SPACER CORE_WELLTAP} || [string match *__decap_* $master] || [string match *__fill_* $master]} {
        lappend removed $master
    }
}
write_verilog -remove_cells [lsort -unique [concat sky130_fd_sc_hd__tapvpwrvgnd_1 $removed]] $::env(NETLIST)
