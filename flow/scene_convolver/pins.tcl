# Block pins of the scene convolver top, each interface on the edge that faces its logic

source flow/scene_convolver/query.tcl

set block [ord::get_db_block]
set die_w [ord::dbu_to_microns [[$block getDieArea] xMax]]
set arm_w [floorplan_figure notch_x]
set notch_y [floorplan_figure notch_y]

# Ports spread evenly along one edge, centred on a point of that edge and put on tracks. The
# position is given in full: placing a pin "to the die boundary" goes to the bounding box, not
# to the notch's edges.
proc place_row {ports edge centre pitch} {
  global notch_y arm_w die_w
  set half_length 0.36
  if {$edge eq "notch_south"} {
    set layer Metal4
    set track 0.48
    set size {0.2 0.72}
  } else {
    set layer Metal3
    set track 0.42
    set size {0.72 0.2}
  }
  set start [expr {$centre - ([llength $ports] - 1) * $pitch / 2.0}]
  set index 0
  foreach port $ports {
    set along [expr {round(($start + $index * $pitch) / $track) * $track}]
    switch $edge {
      west { set location [list $half_length $along] }
      east { set location [list [expr {$die_w - $half_length}] $along] }
      notch_west { set location [list [expr {$arm_w - $half_length}] $along] }
      notch_south { set location [list $along [expr {$notch_y - $half_length}]] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
    incr index
  }
}

set tiles [instances_of scatter_tile]
set last_tile [lindex $tiles end]
set delay_rams [instances_of RM_IHPSG13_2P_256x32_c2_bm_bist]
set scene_rams [instances_of RM_IHPSG13_1P_256x64_c2_bm_bist]

# Sample input at the arm's foot, where the input stage sits under delay-line RAM 0
set foot_centre [expr {($notch_y + [lindex [instance_box [lindex $delay_rams 0]] 1]) / 2.0}]
place_row [ports_matching {s_axis_tvalid s_axis_tuser s_axis_tdata*}] west $foot_centre 1.68

# Sample output beside the last tile's partial-sum outputs
set output_centre [pin_centre $last_tile psum_out_* y]
place_row [ports_matching {m_axis_tvalid m_axis_tuser m_axis_tdata*}] east $output_centre 1.68

# Control interface on the notch's west edge, facing the controller, level with the configuration channel
set config_centre [expr {([lindex [instance_box [lindex $scene_rams 0]] 3] + [lindex [instance_box [lindex $scene_rams 1]] 1]) / 2.0}]
set axil_ports [ports_matching {
  s_axil_awvalid s_axil_awready s_axil_awaddr*
  s_axil_wvalid s_axil_wready s_axil_wstrb* s_axil_wdata*
  s_axil_bvalid s_axil_bready s_axil_bresp*
  s_axil_arvalid s_axil_arready s_axil_araddr*
  s_axil_rvalid s_axil_rready s_axil_rresp* s_axil_rdata*}]
place_row $axil_ports notch_west $config_centre 1.26

# Scan chains start at the control port's flip-flops, so they enter level with the configuration
# channel, and leave from the output strip beside the last tile's scan outputs
place_row [ports_matching {scan_in*}] west $config_centre 1.68
place_row [ports_matching {scan_out*}] east [pin_centre $last_tile scan_out* y] 1.68

# Clocks, resets and scan enable on the notch's south edge, above the mean of the tiles' clock pins
set clock_centre 0.0
foreach tile $tiles {
  set clock_centre [expr {$clock_centre + [pin_centre $tile clk x] / [llength $tiles]}]
}
set clock_centre [expr {min(max($clock_centre, $arm_w + 50.0), $die_w - 50.0)}]
place_row [ports_matching {rst_n cfg_rst_n clk cfg_clk scan_en}] notch_south $clock_centre 9.6

