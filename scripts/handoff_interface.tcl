# Interface timing of the block or its view

# Compare every port, each against its clock
# Each group gives its label, its clock, its kind and its ports. The scan enable reaches registers
# and clock gates of both clocks, so it stands in a group for each. A reset is asserted at once
# and released at the synchronizer's clock, so its checks are recovery and removal. The test mode
# is static in every mode, and the clocks are the reference of every other arc.
set interface_groups {
    samples     clk      data   {s_axis_tvalid s_axis_tdata[*] s_axis_tuser[*]}
    results     clk      data   {m_axis_tready m_axis_tvalid m_axis_tdata[*] m_axis_tlast}
    ring        ring_clk data   {ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*]}
    reset       clk      reset  {rst_n}
    ring_reset  ring_clk reset  {ring_rst_n}
    scan_enable clk      data   {scan_en}
    scan_enable ring_clk data   {scan_en}
    scan        clk      data   {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                                 scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
    ring_scan   ring_clk data   {scan_in[7] scan_out[7]}
    test_mode   {}       static {test_mode}
    clocks      {}       clock  {clk ring_clk}
}

# Name the groups compared in scan shift
# The shift mode holds the resets, the scan enable and the test mode by case analysis, and the data
# ports carry no data there. Its constants cut some paths to the result outputs, so the views,
# written in the functional mode, bound those outputs from above in shift.
set shift_groups {scan ring_scan}

# Find the worst slack from or to a port, on paths of its clock alone
proc port_slack {direction port clock side} {
    if {$direction eq "input"} {
        set paths [find_timing_paths -from $port -to [get_clocks $clock] -path_delay $side \
            -group_path_count 1 -endpoint_path_count 1]
    } else {
        set paths [find_timing_paths -from [get_clocks $clock] -to $port -path_delay $side \
            -group_path_count 1 -endpoint_path_count 1]
    }
    set worst ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Write a top that holds the view as one instance
proc write_view_wrapper {file} {
    set widths {}
    set directions {}
    foreach port [get_ports *] {
        if {[get_property $port direction] ni {input output}} {
            continue
        }
        set name [get_full_name $port]
        set index -1
        regexp {^(.*)\[(\d+)\]$} $name -> name index
        if {![dict exists $widths $name] || [dict get $widths $name] < $index} {
            dict set widths $name $index
        }
        dict set directions $name [get_property $port direction]
    }
    set channel [open $file w]
    puts $channel "module pca_view ([join [dict keys $widths] {, }]);"
    dict for {name top} $widths {
        set range [expr {$top < 0 ? "" : "\[$top:0\] "}]
        puts $channel "    [dict get $directions $name] $range$name;"
    }
    set connections [lmap name [dict keys $widths] { format ".%s(%s)" $name $name }]
    puts $channel "    pca u_block ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel
}

# Check that the groups name every port once for each clock
proc check_interface_groups {} {
    set named {}
    foreach {group clock kind patterns} $::interface_groups {
        foreach pattern $patterns {
            set ports [get_ports -quiet $pattern]
            if {![llength $ports]} {
                error "interface: group $group names $pattern, which matches no port"
            }
            foreach port $ports {
                set key "[get_full_name $port] $clock"
                if {[dict exists $named $key]} {
                    error "interface: port $key stands in groups [dict get $named $key] and $group"
                }
                dict set named $key $group
            }
        }
    }
    set listed [lsort -unique [lmap key [dict keys $named] { lindex $key 0 }]]
    foreach port [get_ports *] {
        if {[get_property $port direction] in {input output} && [get_full_name $port] ni $listed} {
            error "interface: port [get_full_name $port] stands in no group"
        }
    }
}

# Measure the ports of the given groups against their clocks at the clock ports
# Each port gets a delay of 0 from its clock's edge at the clock port, with no uncertainty, so that the
# slacks give the port's own setup and hold (or recovery and removal) times and its output delays. An
# input's setup time is the period less the setup slack and its hold time the negative hold slack. An
# output's longest delay is the period less the setup slack and its shortest the hold slack. The groups
# are measured one after another, because the scan enable takes each clock in turn.
proc measure_interface {file {measured {}}} {
    check_interface_groups
    set_clock_uncertainty 0 [all_clocks]
    set rows {}
    foreach {group clock kind patterns} $::interface_groups {
        if {$kind in {static clock} || ([llength $measured] && $group ni $measured)} {
            continue
        }
        set period [get_property [get_clocks $clock] period]
        set ports [get_ports $patterns]
        foreach port $ports {
            if {[get_property $port direction] eq "input"} {
                set_input_delay 0 -clock $clock $port
            } else {
                set_output_delay 0 -clock $clock $port
            }
        }
        foreach port $ports {
            set name [get_full_name $port]
            set direction [get_property $port direction]
            set late [port_slack $direction $port $clock max]
            set early [port_slack $direction $port $clock min]
            if {$late ne ""} {
                set late [format %.4f [expr {$period - $late}]]
            }
            if {$early ne ""} {
                set early [format %.4f [expr {$direction eq "input" ? -$early : $early}]]
            }
            lappend rows [list $group $name $direction $clock $kind $late $early]
        }
    }

    # List the static ports and the clocks
    # The test mode is held in every mode, so any path from it, timed here against both clocks, shows a
    # block or view that differs. The clocks are the reference of every arc above.
    foreach {group clock kind patterns} $::interface_groups {
        if {$kind ni {static clock} || ([llength $measured] && $group ni $measured)} {
            continue
        }
        foreach port [get_ports $patterns] {
            set late ""
            if {$kind eq "static"} {
                set option {}
                foreach clock [all_clocks] {
                    set_input_delay 0 -clock $clock {*}$option $port
                    set option -add_delay
                }
                if {[llength [find_timing_paths -from $port -path_delay min_max -group_path_count 1]]} {
                    set late path
                }
            }
            lappend rows [list $group [get_full_name $port] [get_property $port direction] - $kind $late $late]
        }
    }

    puts "interface: measured [llength $rows] port arcs"
    set channel [open $file w]
    puts $channel "group\tport\tdirection\tclock\tkind\tlate_ns\tearly_ns"
    foreach row $rows {
        puts $channel [join $row \t]
    }
    close $channel
    puts "interface: wrote $file"
}
