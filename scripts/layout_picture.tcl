# Layout picture

# Read the views and the layout
read_lef $env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
read_lef $env(SRAM_LEF)
read_def $env(DEF_IN)

# Draw cells and macros without the supply nets
# Cells are drawn only when a pixel is under about 2.5 um, so the picture is taken wide and scaled down afterwards.
save_image -width 2000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} $env(PNG_OUT)
