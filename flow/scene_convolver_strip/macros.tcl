# Tile row and SRAM stack of the strip derivative, found by master

source flow/scene_convolver/tile_row.tcl

place_tile_row

# Every SRAM faces a channel: the scene tables the configuration channel, copies 1 and 2 the
# feeder channel and copy 0 the foot. Each is mirrored against its place in the L, whose stack
# runs the other way.
set delay_rams [instances_of RM_IHPSG13_2P_256x32_c2_bm_bist]
set scene_rams [instances_of $scene_ram_master]
if {[llength $delay_rams] != 3 || [llength $scene_rams] != 2} {
  utl::error FLW 4 "Expected three delay-line and two scene-table SRAMs, found [llength $delay_rams] and [llength $scene_rams]."
}
place_fixed [lindex $scene_rams 1] $ram_x $scene_ram_y(1) MX
place_fixed [lindex $scene_rams 0] $ram_x $scene_ram_y(0) R0
place_fixed [lindex $delay_rams 2] $ram_x $delay_ram_y(2) MX
place_fixed [lindex $delay_rams 1] $ram_x $delay_ram_y(1) R0
place_fixed [lindex $delay_rams 0] $ram_x $delay_ram_y(0) MX

# No rows under the macros, and a margin for pin access
cut_rows -halo_width_x 2.0 -halo_width_y 2.0

keep_tile_channels

# Back-to-back SRAM edges carry no pins
create_blockage -region [list $ram_x [expr {$scene_ram_y(0) + $scene_ram_h}] \
  [expr {$ram_x + $ram_w}] $delay_ram_y(2)]
create_blockage -region [list $ram_x [expr {$delay_ram_y(1) + $delay_ram_h}] \
  [expr {$ram_x + $delay_ram_w}] $delay_ram_y(0)]

