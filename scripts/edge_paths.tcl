# Worst path of each stage of the reference read

# Read the placed layout
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_def $::env(DEF)
source $::env(RC_SCRIPT)
estimate_parasitics -placement
source /opt/signoff/sdc.tcl
foreach constraints $::env(SDC) {
  read_sdc $constraints
}

# Time each edge pair
# Registers are found by name: edge 0 is the input register, edge 1 the first stage of the delay line
# with the reader's address, edge 2 a bank's read address and select, edge 4 a bank's read data,
# edge 5 the reference read data and the last stage of the delay line, and edge 6 the correlator.
set edges {
  "0 to 1" {u_input\.in_(i|q|first|last|valid|legal).*} {u_input\.(sample|start|end)_(payload|valid)\[1\].*}
  "1 to 2" {u_input\.sample_(payload|valid)\[1\].*} {u_ref_store\.g_bank\[[0-7]\]\.u_bank\.p1_.*}
  "4 to 5" {u_ref_store\.g_bank\[[0-7]\]\.u_bank\.(read_word|read_held).*} {u_ref_store\.ref_(i|q).*}
  "5 to 6" {(u_ref_store\.ref_(i|q)|u_input\.sample_payload\[5\]).*} {u_correlator\..*}
}
# Find an instance whose name the database keeps with escaped brackets
proc find_instance {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    puts "edge paths: FAIL no instance $name"
    exit 1
  }
  return $inst
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORT) w]
puts $report "edges\tslack_ns\tdistance_um\tstartpoint\tendpoint"
foreach {name from to} $edges {
  set starts [get_cells -regexp $from]
  set ends [get_cells -regexp $to]
  if {![llength $starts] || ![llength $ends]} {
    puts "edge paths: FAIL no cells for edges $name"
    exit 1
  }
  set path [lindex [find_timing_paths -from $starts -to $ends -path_delay max -group_path_count 1] 0]
  if {$path eq ""} {
    puts "edge paths: FAIL no timed path for edges $name"
    exit 1
  }
  set start [get_full_name [get_property $path startpoint]]
  set start [string range $start 0 [expr {[string last / $start] - 1}]]
  set end [get_full_name [get_property $path endpoint]]
  set end [string range $end 0 [expr {[string last / $end] - 1}]]
  set a [[find_instance $block $start] getBBox]
  set b [[find_instance $block $end] getBBox]
  set distance [expr {(abs([$a xMin] - [$b xMin]) + abs([$a yMin] - [$b yMin])) / double($dbu)}]
  set slack [get_property $path slack]
  puts $report [format "%s\t%.3f\t%.0f\t%s\t%s" $name $slack $distance $start $end]
  puts [format "edge paths: edges %s, slack %.3f ns over %.0f um (Manhattan), %s to %s" $name $slack $distance $start $end]
}
close $report
