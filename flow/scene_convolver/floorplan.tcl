# Floorplan of the scene convolver top: the L-shaped outline derived from the tile and SRAM sizes,
# the tile row and the SRAM stack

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
lassign [master_size RM_IHPSG13_1P_256x64_c2_bm_bist] scene_ram_w scene_ram_h

# Widths and heights in microns
# Each logic region holds its modules' synthesized cell area, times 1.4 for scan and repair, at
# 60% density across the arm's 985 um: the input stage and feeders 0 and 1 in the foot (26,000
# um2), feeders 2 to 5 in the feeder channel (47,000 um2), the control port, loader and scene
# tables in the configuration channel (29,000 um2) and the output stage in its strip (20,000 um2
# beside the tile). The band carries about 150 feeder, token, scan and reset wires on Metal3 and
# Metal5 at half their tracks, 63 um. The side columns take the feeder, write and control wires
# past the SRAMs on Metal2 and Metal4: global routing overflowed a 40 um west column by half, and
# the output strip's 70 um where the partial sums come in.
set core_margin_x [expr {16 * $site_w}]
set core_margin_y [expr {2 * $row_h}]
set west_channel 40.0
set tile_channel 20.0
set output_strip 80.0
set band_height 80.0
set foot_height 80.0
set feeder_channel 120.0
set config_channel 90.0
set back_to_back_gap 10.0
set west_column 80.0
set east_column 100.0

# Lower leg: six tiles in one row
set tile_count 6
set tile_pitch [snap_up [expr {$tile_w + $tile_channel}] $site_w]
set tile_x0 [snap_up $west_channel $site_w]
set tile_y0 $core_margin_y
set die_w [snap_up [expr {$tile_x0 + ($tile_count - 1) * $tile_pitch + $tile_w + $output_strip}] $site_w]

# Feeder band, then the arm stacked from the band upwards
set band_y0 [expr {$tile_y0 + $tile_h}]
set band_y1 [expr {$core_margin_y + [snap_up [expr {$band_y0 + $band_height - $core_margin_y}] $row_h]}]
set notch_y [expr {$band_y1 + $core_margin_y}]

proc next_row {y gap} {
  global core_margin_y row_h
  return [expr {$core_margin_y + [snap_up [expr {$y + $gap - $core_margin_y}] $row_h]}]
}
set ram_x [snap_up [expr {$core_margin_x + $west_column}] $site_w]
set delay_ram_y(0) [next_row $band_y1 $foot_height]
set delay_ram_y(1) [next_row [expr {$delay_ram_y(0) + $delay_ram_h}] $back_to_back_gap]
set delay_ram_y(2) [next_row [expr {$delay_ram_y(1) + $delay_ram_h}] $feeder_channel]
set scene_ram_y(0) [next_row [expr {$delay_ram_y(2) + $delay_ram_h}] $back_to_back_gap]
set scene_ram_y(1) [next_row [expr {$scene_ram_y(0) + $scene_ram_h}] $config_channel]
set arm_core_y1 [next_row [expr {$scene_ram_y(1) + $scene_ram_h}] 0.0]
set die_h [expr {$arm_core_y1 + $core_margin_y}]
set ram_w [expr {max($delay_ram_w, $scene_ram_w)}]
set arm_w [snap_up [expr {$ram_x + $ram_w + $east_column + $core_margin_x}] $site_w]

# L-shaped die: the notch at the north-east corner is left to the controller
set die_polygon [list 0 0 $die_w 0 $die_w $notch_y $arm_w $notch_y $arm_w $die_h 0 $die_h]
set core_polygon [list \
  $core_margin_x $core_margin_y \
  [expr {$die_w - $core_margin_x}] $core_margin_y \
  [expr {$die_w - $core_margin_x}] [expr {$notch_y - $core_margin_y}] \
  [expr {$arm_w - $core_margin_x}] [expr {$notch_y - $core_margin_y}] \
  [expr {$arm_w - $core_margin_x}] [expr {$die_h - $core_margin_y}] \
  $core_margin_x [expr {$die_h - $core_margin_y}]]
initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site $site

# The notch's outline for the pin and grid stages, and the band's top edge for placement
set block [ord::get_db_block]
odb::dbDoubleProperty_create $block notch_x $arm_w
odb::dbDoubleProperty_create $block notch_y $notch_y
odb::dbDoubleProperty_create $block band_top $band_y1
puts [format "floorplan: die %.2f x %.2f um, notch from x %.2f um and y %.2f um, instance area %.0f um2" \
  $die_w $die_h $arm_w $notch_y [cell_area]]

# The polygon die obstructs every layer over the notch, edge to edge, and a pin that touches
# that obstruction counts as a short. On the notch's pin layers (Metal3 on its west edge, Metal4
# on its south edge) the obstruction is pulled back by the layer's spacing, too narrow for a wire.
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  set x1 [$box xMin]
  set y1 [$box yMin]
  switch [$layer getName] {
    Metal3 { incr x1 [$layer getSpacing] }
    Metal4 { incr y1 [$layer getSpacing] }
    default { continue }
  }
  set x2 [$box xMax]
  set y2 [$box yMax]
  odb::dbObstruction_destroy $obstruction
  odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
}

source flow/scene_convolver/macros.tcl

# The grid's straps snap to TopMetal1 tracks; the signal layers get theirs with the other levels
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
