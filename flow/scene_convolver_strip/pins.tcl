# Block pins of the strip derivative: the sample input west, the sample output east, and the
# control port, clocks and resets on the north edge, which faces the controller

source flow/scene_convolver/query.tcl

set block [ord::get_db_block]
set die_w [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_h [ord::dbu_to_microns [[$block getDieArea] yMax]]

# Ports spread evenly along one edge, centred on a point of that edge and put on tracks. Each
# interface keeps the L's layer and shape: Metal3 for the sample, control and scan ports, Metal4
# for the clocks and resets, so a control port pin on the north edge is a Metal3 shape.
proc place_row {ports edge centre pitch layer} {
  global die_w die_h
  set half_length 0.36
  if {$layer eq "Metal4"} {
    set size {0.2 0.72}
  } else {
    set size {0.72 0.2}
  }
  set track [expr {$edge in {west east} ? 0.42 : 0.48}]
  set start [expr {$centre - ([llength $ports] - 1) * $pitch / 2.0}]
  set index 0
  foreach port $ports {
    set along [expr {round(($start + $index * $pitch) / $track) * $track}]
    switch $edge {
      west { set location [list $half_length $along] }
      east { set location [list [expr {$die_w - $half_length}] $along] }
      north {
        set inset [expr {[lindex $size 1] / 2.0}]
        set location [list $along [expr {$die_h - $inset}]]
      }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
    incr index
  }
}

set last_tile [lindex [instances_of scatter_tile] end]
set delay_rams [instances_of RM_IHPSG13_2P_256x32_c2_bm_bist]
set scene_rams [instances_of $scene_ram_master]

# Sample input at the foot, where the input stage sits over delay-line copy 0
set foot_centre [expr {([lindex [instance_box [lindex $delay_rams 0]] 3] + $die_h) / 2.0}]
place_row [ports_matching {s_axis_tvalid s_axis_tuser s_axis_tdata*}] west $foot_centre 1.68 Metal3

# Sample output beside the last tile's partial-sum outputs
set output_centre [pin_centre $last_tile psum_out_* y]
place_row [ports_matching {m_axis_tvalid m_axis_tuser m_axis_tdata*}] east $output_centre 1.68 Metal3

# Control interface on the north edge over the SRAM region's west column, the shortest way down to
# the configuration channel
set west_column_centre [expr {[lindex [instance_box [lindex $scene_rams 0]] 0] / 2.0}]
set axil_ports [ports_matching {
  s_axil_awvalid s_axil_awready s_axil_awaddr*
  s_axil_wvalid s_axil_wready s_axil_wstrb* s_axil_wdata*
  s_axil_bvalid s_axil_bready s_axil_bresp*
  s_axil_arvalid s_axil_arready s_axil_araddr*
  s_axil_rvalid s_axil_rready s_axil_rresp* s_axil_rdata*}]
set axil_pitch 1.44
set axil_centre [expr {max($west_column_centre, 20.0 + ([llength $axil_ports] - 1) * $axil_pitch / 2.0)}]
place_row $axil_ports north $axil_centre $axil_pitch Metal3

# Scan chains start at the control port's flip-flops, so they enter level with the configuration
# channel, and leave from the output strip beside the last tile's scan outputs
set config_centre [expr {([lindex [instance_box [lindex $scene_rams 1]] 3] + [lindex [instance_box [lindex $scene_rams 0]] 1]) / 2.0}]
place_row [ports_matching {scan_in*}] west $config_centre 1.68 Metal3
place_row [ports_matching {scan_out*}] east [pin_centre $last_tile scan_out* y] 1.68 Metal3

# Clocks, the configuration reset and scan enable on the north edge at the middle of the die, so
# that the tree reaches the SRAM stack at the west end and the output strip at the east end equally
# far. Over the mean of the tiles' clock pins, as in the L, the tree was 0.24 ns deeper.
place_row [ports_matching {cfg_rst_n clk cfg_clk scan_en}] north [expr {$die_w / 2.0}] 9.6 Metal4

# The core reset's assertion reaches m_axis through the output stage's clears within one cycle, so
# its pin stands over tile 3's reset pin, 1.6 mm from the output strip (2.0 mm in the L). From the
# middle of the die, 2.4 mm away, repair left the sample output 0.27 ns short.
place_row [ports_matching {rst_n}] north [pin_centre [lindex [instances_of scatter_tile] 3] rst_n x] 9.6 Metal4
