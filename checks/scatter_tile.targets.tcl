# Floorplan and scan targets of the tile: specification, sections Floorplan, Clock gating and scan,
# and Spare cells

set target_start_utilization 0.58
set target_start_range {57.5 58.5}
set target_utilization {56.0 72.0}

set inner_edges {}
set target_pin_sides {
    psum_in_*    west
    pchain_in_*  west
    scan_in*     west
    psum_out_*   east
    pchain_out_* east
    scan_out*    east
    feed_*       south
    clk          south
    rst_n        south
    scan_en      south
}
set target_pin_pairs {
    psum_in_*   psum_out_*
    pchain_in_* pchain_out_*
    scan_in*    scan_out*
}

set target_top_layer Metal4
set target_grid_layers {{Metal1 horizontal} {Metal4 vertical} {Metal5 horizontal}}
set target_no_grid_layers {TopMetal1 TopMetal2}
set target_supply_pin_layers {Metal5}

set target_macro_orientations {}
set target_channel_row {}

set target_scan_chains 4
set target_scan_lockup 1

# Spare groups: every register within 140 um of the centre of its nearest group, centre to centre
# and Manhattan, on the routed layout (specification, Spare cells)
set target_routed_spare_distance 140.0
