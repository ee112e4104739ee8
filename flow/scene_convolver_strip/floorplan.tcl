# Floorplan of the strip derivative: a rectangle for a slot along the chip's south edge, with the
# SRAM stack at the west end and the tile row east of it, derived from the tile and SRAM sizes

source flow/scene_convolver/query.tcl

# Site and row grid
foreach lib [[ord::get_db] getLibs] {
  set site_master [$lib findSite $site]
  if {$site_master ne "NULL"} {
    break
  }
}
set site_w [ord::dbu_to_microns [$site_master getWidth]]
set row_h [ord::dbu_to_microns [$site_master getHeight]]

# Masters that set the outline
lassign [master_size scatter_tile] tile_w tile_h
lassign [master_size RM_IHPSG13_2P_256x32_c2_bm_bist] delay_ram_w delay_ram_h
lassign [master_size $scene_ram_master] scene_ram_w scene_ram_h

# Widths and heights in microns
# The SRAM region keeps the L's arm: the same channels between the same SRAMs across the same
# width, so its logic sits at the L's density. Its stack, not the tile row, sets the height, and
# the band takes what the stack leaves above the tiles (at least the L's 80 um). The east column
# is the channel between the SRAMs and tile 0, where the feeder outputs rise to the band and the
# parameter chain leaves the loader for tile 0. Global routing overflowed it at 100 and 120 um, at the
# feeder channel's mouth, and the output strip at 80 um (the L's) where the partial sums come in.
# The feeder channel is 10 um taller than the L's, which left one track over inside it. With the
# 64-word tables the band came down to the L's height, and global routing overflowed at its west
# end, where every feeder bus rises out of the east column and turns east, and in the west column,
# which carries the control port's buses from the north edge to the configuration channel. The
# band and the west column take the area that the smaller tables gave back. The band then sets the
# height, and the feeder channel takes the two rows that the stack has left below it, since the
# last track over came back to copy 1's corner above the channel's east end.
set core_margin_x [expr {16 * $site_w}]
set core_margin_y [expr {2 * $row_h}]
set tile_channel 20.0
set output_strip 100.0
set band_height 92.0
set foot_height 80.0
set feeder_channel 137.0
set config_channel 90.0
set back_to_back_gap 10.0
set west_column 100.0
set east_column 140.0

proc next_row {y gap} {
  global core_margin_y row_h
  return [expr {$core_margin_y + [snap_up [expr {$y + $gap - $core_margin_y}] $row_h]}]
}

# SRAM stack from the south edge up: the scene tables around the configuration channel, level with
# tile 0's parameter chain inputs, then the delay-line copies around the feeder channel, and copy 0
# under the foot, which meets the band's west end
set ram_x [snap_up [expr {$core_margin_x + $west_column}] $site_w]
set ram_w [expr {max($delay_ram_w, $scene_ram_w)}]
set scene_ram_y(1) $core_margin_y
set scene_ram_y(0) [next_row [expr {$scene_ram_y(1) + $scene_ram_h}] $config_channel]
set delay_ram_y(2) [next_row [expr {$scene_ram_y(0) + $scene_ram_h}] $back_to_back_gap]
set delay_ram_y(1) [next_row [expr {$delay_ram_y(2) + $delay_ram_h}] $feeder_channel]
set delay_ram_y(0) [next_row [expr {$delay_ram_y(1) + $delay_ram_h}] $back_to_back_gap]
set stack_y1 [next_row [expr {$delay_ram_y(0) + $delay_ram_h}] $foot_height]

# Tile row east of the SRAM region, and the output strip east of the last tile
set tile_count 6
set tile_pitch [snap_up [expr {$tile_w + $tile_channel}] $site_w]
set tile_x0 [snap_up [expr {$ram_x + $ram_w + $east_column}] $site_w]
set tile_y0 $core_margin_y
set die_w [snap_up [expr {$tile_x0 + ($tile_count - 1) * $tile_pitch + $tile_w + $output_strip}] $site_w]

# Band over the tiles, up to the core's top edge
set band_y0 [expr {$tile_y0 + $tile_h}]
set band_y1 [expr {max($stack_y1, [next_row $band_y0 $band_height])}]
set die_h [expr {$band_y1 + $core_margin_y}]

initialize_floorplan -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_w - $core_margin_x}] $band_y1] -site $site

# The band's top edge for placement
set block [ord::get_db_block]
odb::dbDoubleProperty_create $block band_top $band_y1
puts [format "floorplan: die %.2f x %.2f um (%.0f um2), SRAM stack %.2f um tall, band %.2f um, instance area %.0f um2" \
  $die_w $die_h [expr {$die_w * $die_h}] [expr {$stack_y1 - $core_margin_y}] [expr {$band_y1 - $band_y0}] [cell_area]]

source flow/scene_convolver_strip/macros.tcl

# The grid's straps snap to TopMetal1 tracks; the signal layers get theirs with the other levels
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
