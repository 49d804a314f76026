# Hand-off views of the routed block

# Read the layout and the corner's libraries
read_db $::env(DATABASE)
read_liberty $::env(CORNER_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
set out $::env(HANDOFF)
set corner $::env(CORNER)

# Write the abstract and the netlist once
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $out/pca.lef
    write_verilog $out/pca.v
}

# Read the constraints without the driving cells
# A timing view counts the clock port's driver into every arc, so the view is written from a copy
# of the functional constraints without set_driving_cell.
set constraints [open $out/pca_func_view.sdc w]
set source [open $::env(PROJECT_ROOT)/constraints/pca_func.sdc]
foreach line [split [read $source] "\n"] {
    if {![string match "set_driving_cell*" $line]} {
        puts $constraints $line
    }
}
close $source
close $constraints
read_sdc $out/pca_func_view.sdc
set_propagated_clock [all_clocks]

# Extract the routed wires at this corner and write the views
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
write_spef $out/pca_$corner.spef
write_timing_model $out/pca_$corner.lib
