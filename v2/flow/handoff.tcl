# Hand-off views of the routed block

set out $::env(HANDOFF)
set work $out/work
set step $::env(HANDOFF_STEP)
puts "handoff: step $step into $out"

# Read the cells of the named corner
proc read_corner_libraries {corner_lib {corner ""}} {
    set option [expr {$corner eq "" ? {} : [list -corner $corner]}]
    read_liberty {*}$option $corner_lib
    foreach lib $::env(MACRO_LIBS) {
        read_liberty {*}$option $lib
    }
}

# Read a mode's written constraints without driving cells and uncertainty
# A view would count the clock port's driver into every arc, so a chip that drives the port with its
# own tree would see that delay twice. The chip's constraints give the uncertainty of its own clocks.
proc read_view_constraints {mode} {
    set view_constraints $::work/pca_${mode}_view_$::env(CORNER).sdc
    set source [open $::out/pca_$mode.sdc]
    set target [open $view_constraints w]
    foreach line [split [read $source] \n] {
        if {![string match "set_driving_cell*" $line] && ![string match "set_clock_uncertainty*" $line]} {
            puts $target $line
        }
    }
    close $source
    close $target
    read_sdc $view_constraints
    set_propagated_clock [all_clocks]
}

# List the cells that carry no signal
# Taps, decaps and fill have supply pins only, and are left out of both netlists.
proc physical_masters {} {
    set names {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signals 0
            foreach pin [$master getMTerms] {
                if {[$pin getSigType] ni {POWER GROUND}} {
                    incr signals
                }
            }
            if {!$signals} {
                lappend names [$master getName]
            }
        }
    }
    return $names
}

switch $step {

    parasitics {
        foreach lef $::env(LEFS) {
            read_lef $lef
        }
        read_def $::env(DEF)

        # Take the via resistances from the kit's technology LEF
        # The platform's technology LEF gives the cut layers no resistance, so each via would be a
        # short. The kit's nominal LEF gives one value a cut, which every RC corner then uses.
        set channel [open $::env(KIT_TECH_LEF)]
        set layer ""
        set cuts 0
        foreach line [split [read $channel] \n] {
            if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
                set layer $name
            } elseif {[regexp {^\s*RESISTANCE\s+([\d.]+)\s*;} $line -> ohms] && $layer ne ""} {
                set cut [[ord::get_db_tech] findLayer $layer]
                if {$cut ne "NULL" && [$cut getType] eq "CUT"} {
                    $cut setResistance $ohms
                    puts "handoff: via layer $layer at $ohms ohm"
                    incr cuts
                }
            }
        }
        close $channel
        if {$cuts != 5} {
            error "handoff: $cuts of the 5 via layers have a resistance in $::env(KIT_TECH_LEF)"
        }

        # Extract with the kit's rules of this RC corner
        define_process_corner -ext_model_index 0 $::env(RC_CORNER)
        extract_parasitics -ext_model_file $::env(RC_RULES)
        write_spef $out/pca_$::env(RC_CORNER).spef
    }

    constraints {
        # Load every corner, so that the reference pin of each port budget suits them all
        set corners [dict keys $::env(CORNER_LIBS)]
        define_corners {*}$corners
        foreach corner $corners {
            read_corner_libraries [dict get $::env(CORNER_LIBS) $corner] $corner
        }
        read_db $::env(DATABASE)
        foreach corner $corners {
            read_spef -corner $corner [dict get $::env(CORNER_SPEFS) $corner]
        }

        # Read the mode's constraints on the built tree and write them out resolved
        set ::clock_tree_built 1
        read_sdc $::env(PROJECT_ROOT)/constraints/pca_$::env(MODE).sdc
        set_propagated_clock [all_clocks]
        write_sdc -digits 6 $work/pca_$::env(MODE)_written.sdc

        # Free the driving cell from the first corner's library
        # The source names the cell alone, so that each corner drives the ports with its own view.
        set source [open $work/pca_$::env(MODE)_written.sdc]
        set target [open $out/pca_$::env(MODE).sdc w]
        foreach line [split [read $source] \n] {
            if {[string match "set_driving_cell *" $line]} {
                regsub { -library \S+} $line {} line
            }
            puts $target $line
        }
        close $source
        close $target
    }

    view {
        read_corner_libraries $::env(CORNER_LIB)
        read_db $::env(DATABASE)
        read_spef $::env(CORNER_SPEF)
        read_view_constraints func

        # Free the resets
        # The chip decides how it times them, so the view carries their checks against the clocks.
        # The bound and the false hold path of the constraints would leave the removal checks out.
        unset_path_exceptions -from [get_ports {rst_n ring_rst_n}]

        # Write the view of this corner alone, with the scan enable held, and a model with it free
        # Held by case analysis, the scan enable has no arc. Freed, it also moves the model's hold arc
        # of m_axis_tready by up to 20 ps, which no path of the block shows, so the view takes the
        # enable's arcs alone from the second model. The test mode stays held, since it is static.
        write_timing_model -library_name pca_$::env(CORNER) -cell_name pca $work/pca_$::env(CORNER)_held.lib
        unset_case_analysis [get_ports scan_en]
        write_timing_model -library_name pca_$::env(CORNER) -cell_name pca $work/pca_$::env(CORNER)_free.lib
        puts [exec python3 $::env(PROJECT_ROOT)/scripts/handoff_view_edit.py $work/pca_$::env(CORNER)_held.lib \
            $work/pca_$::env(CORNER)_free.lib $out/pca_$::env(CORNER).lib scan_en rst_n,ring_rst_n]

        # Measure the interface of the flat block for the comparison
        source $::env(PROJECT_ROOT)/scripts/handoff_interface.tcl
        measure_interface $work/flat_$::env(CORNER).tsv
        write_view_wrapper $work/pca_view.v
    }

    shift {
        read_corner_libraries $::env(CORNER_LIB)
        read_db $::env(DATABASE)
        read_spef $::env(CORNER_SPEF)
        read_view_constraints shift

        # Measure the scan ports in scan shift, for the comparison
        source $::env(PROJECT_ROOT)/scripts/handoff_interface.tcl
        measure_interface $work/flat_shift_$::env(CORNER).tsv $shift_groups
    }

    abstract {
        read_db $::env(DATABASE)
        write_abstract_lef -bloat_occupied_layers $work/pca_raw.lef
    }

    netlist {
        read_db $::env(DATABASE)
        set physical [physical_masters]
        write_verilog -remove_cells $physical $out/pca.v
        write_verilog -include_pwr_gnd -remove_cells $physical $out/pca_pg.v
    }

    default {
        error "handoff: unknown step $step"
    }
}
puts "handoff: step $step done"
