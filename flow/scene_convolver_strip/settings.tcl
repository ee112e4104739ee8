# Strip derivative of the scene convolver top, by stage of the flow. It is the L's top in a
# rectangular outline: the same RTL, tile views, libraries, constraints, clock tree, repair and
# routing settings, with the floorplan, macro and pin scripts of its own.

# Scene tables of 64 words
set scene_ram_master RM_IHPSG13_1P_64x64_c2_bm_bist

source flow/scene_convolver/settings.tcl

# Floorplan
set floorplan_script flow/scene_convolver_strip/floorplan.tcl

# Scan
# Each chain enters at the control port's cfg_clk flip-flops in the configuration channel, at the
# foot of the SRAM stack, and runs through the clk flip-flops of the stack and the band, the six
# tiles and the output strip. The stack and band are walked in rows from north to south.
set scan_segments {
    {flops  cfg_clk rows}
    {flops  clk     rows}
    {blocks scatter_tile}
    {flops  clk     columns {east_of scatter_tile}}
}

# Pins
set pins_script flow/scene_convolver_strip/pins.tcl

# Placement
set place_script flow/scene_convolver_strip/place.tcl

# Clock tree
# The tiles' buffer stays one, so that all six share the way to it: copied, its copies hung on
# branches that parted 1.5 ns before the tile pins.
set cts_options -no_gate_clones

# Routing
# The tiles need their clock pins 1.7 ns after the root, against the L's 1.25, since the strip's
# registers lie up to 3.4 mm from it. On Metal2 to Metal5 the global routes of the clock came out up
# to 0.2 ns slower than the tree builder's estimate, the most on the branch to the SRAM stack, and
# spread the tile clock pins over the limit, with their own buffer too. On Metal4 and Metal5 they
# spread by 0.07 ns.
set clock_layers Metal4-Metal5
