# Run-time SRAM views

set output [lindex $argv 0]
set kit [file join $env(PDK_ROOT) sky130A libs.ref sky130_sram_macros]
set withdrawn sky130_sram_2kbyte_1rw1r_32x512_8
file mkdir $output

proc read_file {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# List the kit's macros
# The current memory release withdraws the 512x32 macro, so it is left out here and a netlist that
# still names it fails to link. The release's macros are named sky130_sram_*; the kit's older test
# macro beside them names layers that the technology LEF lacks.
set macros {}
set gds_list {}
foreach lef [lsort [glob -directory [file join $kit lef] sky130_sram_*.lef]] {
    set name [file rootname [file tail $lef]]
    if {$name eq $withdrawn} {
        puts "setup: leaving out withdrawn macro $name"
        continue
    }
    set lib [file join $kit lib ${name}_TT_1p8V_25C.lib]
    if {![file exists $lib]} {
        error "setup: no typical Liberty for $name"
    }
    set gds [file join $kit gds $name.gds]
    if {![file exists $gds]} {
        error "setup: no layout for $name"
    }
    lappend macros $name $lef $lib
    lappend gds_list $gds
}

set lef_list {}
set lib_list {}
set fast_list {}
foreach {name lef lib} $macros {

    # Give every input pin an antenna gate area
    # The kit's LEF has none, so nets into the macro could break the antenna rule unseen.
    set text {}
    foreach line [split [read_file $lef] \n] {
        lappend text $line
        if {[regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
            lappend text "      ANTENNAGATEAREA 0.06 ;"
        }
    }
    set lef_copy [file join $output $name.lef]
    write_file $lef_copy [join $text \n]

    # Drop the 0.04 ns pin transition limit
    # No cell drives that slew. The constraints set a limit in its place.
    set text {}
    set dropped 0
    foreach line [split [read_file $lib] \n] {
        if {[regexp {^\s*max_transition\s*:\s*0\.04\s*;} $line]} {
            incr dropped
            continue
        }
        lappend text $line
    }
    set lib_copy [file join $output $name.lib]
    write_file $lib_copy [join $text \n]

    # Copy the view again under another library name for the fast corner
    # A library read twice under one name serves only the first corner.
    set fast_copy [file join $output $name.fast.lib]
    regsub {library\s*\(\s*(\w+)\s*\)} [join $text \n] {library (\1_fast)} fast_text
    write_file $fast_copy $fast_text
    lappend fast_list $fast_copy

    puts "setup: $name, $dropped transition limits dropped"
    lappend lef_list $lef_copy
    lappend lib_list $lib_copy
}

# Write the lists for make and the scripts
write_file [file join $output macros.mk] "MACRO_LEFS = [join $lef_list]\nMACRO_LIBS = [join $lib_list]\nMACRO_FAST_LIBS = [join $fast_list]\nMACRO_GDS = [join $gds_list]\n"
write_file [file join $output macros.txt] [join [lmap {name lef lib} $macros {set name}] \n]\n
puts "setup: [expr {[llength $macros] / 3}] macros written to $output"
