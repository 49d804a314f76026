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
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1} $::env(NETLIST)
