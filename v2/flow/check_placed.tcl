# Checks of the placed design

read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {text} {
    puts "check: FAIL $text"
    incr ::failures
}

# Refuse SDC queries that match nothing
# Each query of the constraints is wrapped so that an empty answer stops the check.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query ${query}_as_read
    proc $query {args} [string map [list QUERY $query] {
        set found [QUERY_as_read {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            fail "constraint query 'QUERY $args' matches nothing"
        }
        return $found
    }]
}
read_sdc $::env(PROJECT_ROOT)/constraints/pca_flow.sdc
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query {}
    rename ${query}_as_read $query
}

# Count unconstrained endpoints
set report [with_output_to_variable text {check_setup -unconstrained_endpoints -verbose}]
if {[regexp {There are (\d+) unconstrained endpoints} $text -> count]} {
    fail "$count unconstrained endpoints"
    puts [join [lrange [split $text \n] 0 20] \n]
}

# Check the macros
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed]} {
        fail "macro $name is not fixed"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [$first getName] and [$second getName] overlap"
        }
    }
}

# Check that every supply pin is connected
set open_supplies 0
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        set type [[$pin getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_supplies
            if {$open_supplies <= 10} {
                puts "check: [$inst getName]/[[$pin getMTerm] getName] has no $type net"
            }
        }
    }
}
if {$open_supplies} {
    fail "$open_supplies supply pins unconnected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "supply net $net: $message"
    }
}

# Check the placement
if {[catch {check_placement} message]} {
    fail "placement: $message"
}

if {$failures} {
    puts "check: placed design FAILED, $failures problems"
    exit 1
}
puts "check: placed design passed"
