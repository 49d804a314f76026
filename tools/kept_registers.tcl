# Register record of the block

# Register policy from the command line
set policy [lindex $argv 0]
if {$policy ni {keep free}} {
    puts "kept_registers: policy must be keep or free, not '$policy'"
    exit 1
}
puts "kept_registers: synthesis under register policy $policy"

# Take over the policy lines of the synthesis script
# Both runs then share every other setting of that script, and only the register policy differs.
rename set_register_policy script_set_register_policy
proc set_register_policy {args} {
    script_set_register_policy $::policy
}
rename set_keep_registers script_set_keep_registers
proc set_keep_registers {} {
    if {$::policy eq "keep"} {
        script_set_keep_registers
    }
}

# Ask synthesis for its class of each register bit
rename synthesize script_synthesize
proc synthesize {args} {
    script_synthesize {*}$args -removed $::env(SYNTH_OUTPUT)/removed.tsv
}

# Run the synthesis script
source [file join [file dirname [info script]] synth.tcl]

# Write the fate of each register bit
write_register_record $env(SYNTH_OUTPUT)/registers.tsv
puts "kept_registers: record written to $env(SYNTH_OUTPUT)/registers.tsv"
