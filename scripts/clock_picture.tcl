# Clock tree picture

# Read the views and the layout
read_lef $env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
read_lef $env(SRAM_LEF)
read_def $env(DEF_IN)

# Draw the clock nets and the macros alone
# At this width a pixel spans about 2.8 um, so the standard cells are not drawn.
save_image -width 1000 -display_option {Nets/Signal false} -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} -display_option {Nets/Reset false} -display_option {Nets/Scan false} \
    -display_option {Nets/Clock true} -display_option {Misc/Instances/Names false} $env(PNG_OUT)
