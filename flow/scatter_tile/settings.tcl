# Scatter tile settings, by stage of the flow

set design scatter_tile

# Libraries
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set tech_lef $kit/lef/sg13g2_tech.lef
set cell_lefs [list $kit/lef/sg13g2_stdcell.lef]
set macro_lefs {}
set cell_gds [list $kit/gds/sg13g2_stdcell.gds]
set macro_gds {}
set corner_libs [dict create \
    slow    [list $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib] \
    typical [list $kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib] \
    fast    [list $kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]]
set rc_script $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
# Capacitance of the extracted wires at the slow and fast corners, as maximum and minimum RC
set rcx_capacitance_scale {slow 1.12 typical 1.0 fast 0.88}

# Synthesis
# Decap, fill, antenna, hold and delay cells are no logic. Scan flip-flops come in by the
# scan swap, tri-state drivers and latches are not wanted, and the clock gates are only
# instantiated.
set synth_dont_use {
    sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp sg13g2_sighold sg13g2_dlygate4sd*
    sg13g2_sdf* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1
    sg13g2_dfrbp_2
}
set clock_gate_cells {sg13g2_slgcp_1}
set synth_sdc constraints/scatter_tile_func.sdc
set synth_blackboxes {}
set synth_block_libs {}
set tie_low {sg13g2_tielo L_LO}
set tie_high {sg13g2_tiehi L_HI}

# Timing in layout
# Both functional modes read one SDC, at the period that clk_period_ns gives. The flow reads it at
# the 150 MHz grade's period, whose budgets are the tighter, so it closes setup for both grades
# and hold in both. Fill reports the flow's own timing in each functional mode.
set sdc_func constraints/scatter_tile_func.sdc
set sdc_func_150 $sdc_func
set sdc_shift constraints/scatter_tile_shift.sdc
set mode_periods {func 7.142 func_150 6.666}
set clk_period_ns [dict get $mode_periods func_150]
# Path groups that each stage's timing report gives, by the registers that end them
set path_groups {
    "phase add"             {} {get_cells g_lane*.u_lane.phase*}
    "accumulators"          {} {get_cells g_lane*.u_lane.accumulator_*}
    "quarter-wave table"    {} {get_cells {g_lane*.u_lane.sine* g_lane*.u_lane.cosine*}}
    "gain multiply"         {} {get_cells g_lane*.u_lane.coef_*}
    "tap select"            {} {get_cells g_lane*.u_lane.sample_*}
    "complex multiply"      {} {get_cells g_lane*.u_lane.sum_*}
    "lane total"            {} {get_cells lanes_total_*}
    "chain adder"           {} {get_cells {psum_out_i* psum_out_q* psum_out_valid*}}
    "tap line"              {} {get_cells u_tap_line.*}
    "parameter chain"       {} {get_cells u_param_chain.*}
    "chain outputs"         {} {get_ports {psum_out_* pchain_out_*}}
    "chain inputs"          {get_ports {psum_in_* pchain_in_*}} {}
    "feed inputs"           {get_ports feed_*} {}
    "reset"                 {get_ports rst_n} {}
}
set layout_corners {slow fast}
set layout_dont_use {
    sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp sg13g2_sighold
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlh* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2
    sg13g2_sdfbbp_1
}

# Floorplan
# The core is fixed in rows and sites, so spare cells and later changes fill the same core. Its
# width of 1262 sites is release 1.0's, and its 204 rows bring the synthesized cell area, scan
# flip-flops counted, to 58% (specification, Floorplan): a 605.76 x 771.12 um core in a
# 615.36 x 778.68 um die.
set site CoreSite
set core_utilization 0.58
set core_aspect [expr {810.0 / 600.0}]
set core_margin_x 4.80
set core_margin_y 3.78
set frozen_core {204 1262}
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42
set signal_layers Metal2-Metal4
set routing_adjustment 0.3

# Scan
set scan_flops {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_enable_port scan_en
set scan_inputs {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}
set scan_outputs {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
set scan_clock {clk GATE_N}
set lockup_latch sg13g2_dllrq_1
set scan_column_width 40.0
# One segment of the tile's own flip-flops, walked by columns, over the whole core
set scan_segments [list [list flops clk columns {}]]

# Pins and power grid
set pins_script flow/scatter_tile/pins.tcl
set grid_script flow/scatter_tile/grid.tcl
set power_nets {VDD}
set ground_nets {VSS}

# Placement
set place_density 0.68
set repair_setup_margin 0.0

# Spare cells
# About 1% of the level's 19,800 placed cells, in groups of eight spread evenly over the rows
set spare_groups 24
# Four columns by six rows, 151.44 x 128.52 um on the 204-row core (specification, Spare cells)
set spare_grid {4 6}
set spare_group {
    sg13g2_inv_2 sg13g2_inv_2 sg13g2_nand2_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_mux2_2
    sg13g2_buf_4 sg13g2_sdfrbpq_1
}

# Clock tree
# The fanout limit of 8 binds the tree too, so leaves drive at most 8 registers.
set cts_cluster_size 8
set cts_buffer_distance 250.0
set cts_max_skew 0.15
set cts_max_latency 2.7
set cts_max_register_skew 0.5
set cts_setup_margin 0.05
# Hold after the tree aims 50 ps high. At 100 ps the padding on the chain outputs took their
# setup slack, which their window of 1.05 ns between the two budgets leaves small.
set cts_hold_margin 0.05

# Routing
# Metal2 carries most pin access, so it keeps the most room in hand. Metal5 holds only the
# supply pins.
set routing_adjustments {Metal2 0.65 Metal3 0.15 Metal4 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set route_top_layer Metal4
set route_setup_margin 0.05
# Hold repair on the routes aims 40 ps high. The tile has no SRAM, and the chain outputs' padding
# at 80 ps took their setup slack (their window is 1.05 ns between the two budgets).
set route_hold_margin 0.04

# ECO
# Repair on the routed layout targets what sign-off judges: no negative slack, and slew and
# capacitance within their limits. Setup repair aims 20 ps high, so that it ends at zero slack
# or above where hold binds it.
set eco_setup_margin 0.02
set eco_hold_margin 0.0
set eco_slew_margin 0
set eco_cap_margin 0
# The scan enable pins, which only the shift mode times, are repaired for hold by their own script
set eco_script flow/scatter_tile/scan_enable_hold.tcl
# The chain outputs must arrive within a window of 1.05 ns between their setup and hold budgets.
# Their hold padding is made faster, a buffer at a time, where it left more slack to hold than to
# setup.
set eco_balance_ports {psum_out_i[*] psum_out_q[*] psum_out_valid pchain_out_data[*] pchain_out_valid}

# Fill
# Plain fill cells only: the decap cells break Metal1 spacing (M1.b) beside some cells.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Abstract views
# The top routes Metal1 to Metal5. Over the tile it may use only Metal5 between the stripes.
set obstruction_layers {Metal1 Metal2 Metal3 Metal4}

# GDS
set stream_tech $::env(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt
