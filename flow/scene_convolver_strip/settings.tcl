# Strip derivative of the scene convolver top, by stage of the flow. It is the L's top in a
# rectangular outline: the same RTL, tile views, libraries, constraints, clock tree, repair and
# routing settings, with the floorplan, macro and pin scripts of its own.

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
# The band is over twice the L's height, so the transport regions keep the L's 42 um over the
# tiles: a spare group that must stand above a region stays within reach of the registers in it.
set transport_region_height 42.0
