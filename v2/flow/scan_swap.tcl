# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    utl::error FLW 10 "no net scan_en"
}

proc find_master {db name} {
    foreach lib [$db getLibs] {
        set master [$lib findMaster $name]
        if {$master ne "NULL"} {
            return $master
        }
    }
    return NULL
}

# Swap every flop for its scan twin
# Each flop of the kit has a twin with an s in front (dfxtp to sdfxtp, edfxtp to sedfxtp) that keeps
# its pins and adds SCD and SCE. The twin has more pins, so it replaces the flop under its name.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(sky130_fd_sc_hd__)(e?df\w+)$} $name -> prefix flop]} continue
    set twin [find_master $db ${prefix}s$flop]
    if {$twin eq "NULL"} {
        utl::error FLW 11 "flop [$inst getName] of $name has no scan twin"
    }
    set instance_name [$inst getName]
    set connections {}
    foreach pin [$inst getITerms] {
        if {[$pin getNet] ne "NULL"} {
            lappend connections [[$pin getMTerm] getName] [$pin getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $instance_name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    incr swapped
}

# Put every clock gate's test enable on the scan enable
# Gates that synthesis inferred have it tied off.
set gates 0
foreach inst [$block getInsts] {
    if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm SCE]
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getName] eq "scan_en"} continue
    $pin disconnect
    $pin connect $scan_enable
    incr gates
}

# Remove ties that now drive nothing
foreach inst [$block getInsts] {
    if {![string match *__conb_* [[$inst getMaster] getName]]} continue
    set used 0
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [llength [[$pin getNet] getITerms]] > 1} {
            set used 1
        }
    }
    if {!$used} {
        odb::dbInst_destroy $inst
    }
}
puts "scan: $swapped flops swapped, $gates clock gates moved to scan_en"
