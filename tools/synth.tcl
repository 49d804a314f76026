# Synthesis of the block

# Settings from make
set top $env(SYNTH_TOP)
set output $env(SYNTH_OUTPUT)
file mkdir $output
set_thread_count $env(SYNTH_THREADS)

# Read the libraries
# The slow corner comes first, since the first Liberty sets the units, and the SRAM views follow.
read_liberty $env(SYNTH_SLOW_LIB)
foreach lib $env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
read_lef $env(SYNTH_TECH_LEF)
read_lef $env(SYNTH_CELL_LEF)
foreach lef $env(SYNTH_MACRO_LEFS) {
    read_lef $lef
}
set_dont_use $env(SYNTH_DONT_USE)

# Keep every register of the source
# Registers that are constant or equal from reset on would otherwise go, and the checks pair
# registers by name with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Gate clocks with the scan-enabled gate
# Instantiated gates stay as written. Enables found in the source get the same cell.
set_clock_gating -cells $env(SYNTH_CLOCK_GATE)

# Read the design
read_rtl -top $top -parameter ACC_COUNT=$env(ACC_COUNT) $env(SYNTH_RTL)
link_design $top
read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# Build the netlist
synthesize -stages $output/stages
write_verilog $output/$top.v
write_hints $output/hints

# Report cells and timing
report_cell_usage -flat > $output/cells.rpt
report_design_area >> $output/cells.rpt
report_checks -path_count 5 > $output/timing.rpt
report_wns >> $output/timing.rpt
