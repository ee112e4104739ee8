# Floorplan and scan targets of the strip derivative: specification, sections Floorplan, Clock
# gating and scan, and Spare cells, with the strip's own outline, pins and SRAM orientations

# The outline is a rectangle for a slot of at most 5,000 x 1,000 um along the chip's south edge,
# at the size that the level's script derives from the tile row and the SRAM stack
set target_floorplan_script flow/scene_convolver_strip/floorplan.tcl
set target_outline_slot {5000.0 1000.0}

# The strip places the L's netlist in larger rows: the band over the tiles is 200 um tall against
# the L's 80 um, so the free core is about 1.6 times the L's and the placed strip fills 16% of it
# (the L 25.8%). The floor is the L's 15% over that ratio, 9.3%, rounded up to 10%. Like the L's,
# it fails a netlist that lost about 40% of its cells. The ceiling is the placement density of 0.60.
set target_utilization {10.0 60.0}

set inner_edges {}
set target_pin_sides {
    s_axis_*  west
    m_axis_*  east
    s_axil_*  north
    clk       north
    cfg_clk   north
    rst_n     north
    cfg_rst_n north
    scan_en   north
    scan_in*  west
    scan_out* east
}
set target_pin_pairs {}

set target_top_layer Metal5
set target_grid_layers {{Metal1 horizontal} {Metal5 horizontal} {TopMetal1 vertical}}
set target_no_grid_layers {TopMetal2}
set target_supply_pin_layers {TopMetal1}

# Tiles mirrored so that their feed pins face the band. The stack runs the other way from the
# L's, so each SRAM is mirrored against its place there and still faces its channel.
set target_macro_orientations {
    u_tile_*                                        MX
    u_delay_line.u_copy_0.u_ram                     MX
    u_delay_line.u_copy_1.u_ram                     R0
    u_delay_line.u_copy_2.u_ram                     MX
    {u_control.u_tables.g_table?\[0?\].u_ram.g_words_*.u_ram} R0
    {u_control.u_tables.g_table?\[1?\].u_ram.g_words_*.u_ram} MX
}
set target_channel_row {u_tile_* 30.0}

set target_scan_chains 4
set target_scan_lockup 1
set target_scan_segments {
    {flops cfg_clk}
    {flops clk}
    {blocks u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5}
    {flops clk}
}

# Spare groups by unit, on the placed and the routed strip: every register within 90 um of a
# group of its unit and every input pin of a group within 30 um of its centre, as at the L
set target_spare_distance 90.0
set target_spare_extent 30.0
set target_spares_routed 1
