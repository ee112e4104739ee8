# Floorplan and scan targets of the top: specification, sections Floorplan, Clock gating and scan,
# and Timing budgets

# The outline is the L that the level's script derives from the tile row and the SRAM stack,
# and the band, the side columns and the channels are there for wires, so the rows stay far
# from full: the synthesized top fills about a quarter of them. The cells may not reach the
# placement density of 0.60, and falling below 15% would mean a netlist that lost logic or rows
# that grew without it.
set target_floorplan_script flow/scene_convolver/floorplan.tcl
set target_utilization {15.0 60.0}

# The notch at the north-east corner: its west edge carries the control port, its south edge
# the clocks and resets. Both lie where the floorplan recorded them.
set inner_edges {west notch_x south notch_y}
set target_pin_sides {
    s_axis_*  west
    m_axis_*  east
    s_axil_*  notch_west
    clk       notch_south
    cfg_clk   notch_south
    rst_n     notch_south
    cfg_rst_n notch_south
    scan_en   notch_south
    scan_in*  west
    scan_out* east
}
set target_pin_pairs {}

set target_top_layer Metal5
set target_grid_layers {{Metal1 horizontal} {Metal5 horizontal} {TopMetal1 vertical}}
set target_no_grid_layers {TopMetal2}
set target_supply_pin_layers {TopMetal1}

# Tiles mirrored so that their feed pins face the band; the SRAMs' pins face the channels
set target_macro_orientations {
    u_tile_*                                        MX
    u_delay_line.u_copy_0.u_ram                     R0
    u_delay_line.u_copy_1.u_ram                     MX
    u_delay_line.u_copy_2.u_ram                     R0
    {u_control.u_tables.g_table?\[0?\].u_ram.g_words_*.u_ram} MX
    {u_control.u_tables.g_table?\[1?\].u_ram.g_words_*.u_ram} R0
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

# Spare groups by unit: every register within 90 um of a group of its unit, centre to centre
# and Manhattan, and every input pin of a group within 30 um of its centre, so that a branch
# from a register's net to a spare input stays under 123 um (specification, Spare cells). Both
# hold on the routed top as well as the placed one, since the repairs after the tree move cells.
set target_spare_distance 90.0
set target_spare_extent 30.0
set target_spares_routed 1
