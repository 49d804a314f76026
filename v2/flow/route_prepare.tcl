# Global routing preparation

# Keep tie cells apart from their neighbours
# A conb_1 that abuts some cells breaks the npc spacing rule.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Set the routing capacity
# met2 to met4 keep the platform's 20% reserve for later changes, and met1, where the cell pins lie,
# keeps 10%. These are set here and not at the floorplan, where the placer would read them.
set_global_routing_layer_adjustment met1 0.1
set_global_routing_layer_adjustment met2-met4 0.2

# Repair slew and capacitance with a margin
# Extracted wires at sign-off read some slews a few percent above the global routes' estimate. The
# margins are set here, and not with the other settings, so that placement, which reads the same
# variables, stays as it is.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20
