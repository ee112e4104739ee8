# Tile row and SRAM stack of the scene convolver top, found by master

source flow/scene_convolver/query.tcl
source flow/scene_convolver/tile_row.tcl

place_tile_row

# Delay-line copies: copy 0 over the arm's foot, copies 1 and 2 around the feeder channel
set delay_rams [instances_of RM_IHPSG13_2P_256x32_c2_bm_bist]
set scene_rams [instances_of RM_IHPSG13_1P_256x64_c2_bm_bist]
if {[llength $delay_rams] != 3 || [llength $scene_rams] != 2} {
  utl::error FLW 4 "Expected three delay-line and two scene-table SRAMs, found [llength $delay_rams] and [llength $scene_rams]."
}
place_fixed [lindex $delay_rams 0] $ram_x $delay_ram_y(0) R0
place_fixed [lindex $delay_rams 1] $ram_x $delay_ram_y(1) MX
place_fixed [lindex $delay_rams 2] $ram_x $delay_ram_y(2) R0

# Scene tables around the configuration channel
place_fixed [lindex $scene_rams 0] $ram_x $scene_ram_y(0) MX
place_fixed [lindex $scene_rams 1] $ram_x $scene_ram_y(1) R0

# No rows under the macros, and a margin for pin access
cut_rows -halo_width_x 2.0 -halo_width_y 2.0

keep_tile_channels

# Back-to-back SRAM edges carry no pins
create_blockage -region [list $ram_x [expr {$delay_ram_y(0) + $delay_ram_h}] \
  [expr {$ram_x + $delay_ram_w}] $delay_ram_y(1)]
create_blockage -region [list $ram_x [expr {$delay_ram_y(2) + $delay_ram_h}] \
  [expr {$ram_x + $ram_w}] $scene_ram_y(0)]
