# Interface timing of the block or its view

# Compare these ports, each on its clock
set interface_groups {
    samples      clk      {s_axis_tvalid s_axis_tdata[*] s_axis_tuser[*]}
    results      clk      {m_axis_tready m_axis_tvalid m_axis_tdata[*] m_axis_tlast}
    ring         ring_clk {ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*]}
}

# Find the worst slack from or to a port
proc port_slack {direction port side} {
    if {$direction eq "input"} {
        set paths [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    } else {
        set paths [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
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

# Measure every compared port against its clock at the port
# Each port gets a delay of 0 from its clock's edge at the clock port, with no uncertainty, so that the
# slacks give the port's own setup and hold times and its output delays. An input's setup time is
# the period less the setup slack and its hold time the negative hold slack. An output's longest
# delay is the period less the setup slack and its shortest the hold slack.
proc measure_interface {file} {
    set_clock_uncertainty 0 [all_clocks]
    set rows {}
    foreach {group clock patterns} $::interface_groups {
        set period [get_property [get_clocks $clock] period]
        foreach pattern $patterns {
            foreach port [get_ports $pattern] {
                set name [get_full_name $port]
                set direction [get_property $port direction]
                if {$direction eq "input"} {
                    set_input_delay 0 -clock $clock $port
                } else {
                    set_output_delay 0 -clock $clock $port
                }
                lappend rows [list $group $name $direction $clock $period]
            }
        }
    }
    puts "interface: measuring [llength $rows] ports"
    set channel [open $file w]
    puts $channel "group\tport\tdirection\tclock\tlate_ns\tearly_ns"
    foreach row $rows {
        lassign $row group name direction clock period
        set late [port_slack $direction [get_ports $name] max]
        set early [port_slack $direction [get_ports $name] min]
        if {$late ne ""} {
            set late [format %.4f [expr {$period - $late}]]
        }
        if {$early ne ""} {
            set early [format %.4f [expr {$direction eq "input" ? -$early : $early}]]
        }
        puts $channel "$group\t$name\t$direction\t$clock\t$late\t$early"
    }
    close $channel
    puts "interface: wrote $file"
}
