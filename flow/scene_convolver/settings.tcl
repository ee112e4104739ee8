# Scene convolver top settings, by stage of the flow

set design scene_convolver

# Libraries: the kit's cells and SRAMs, and the hardened tile's own views
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cells $kit/sg13g2_stdcell
set srams $kit/sg13g2_sram
# The strip derivative names its own scene-table master before it reads these settings
if {![info exists scene_ram_master]} {
    set scene_ram_master RM_IHPSG13_1P_256x64_c2_bm_bist
}
set sram_masters [list RM_IHPSG13_2P_256x32_c2_bm_bist $scene_ram_master]
# The tile's views lie beside the top's build folder, also for runs in folders below it. The
# last folder of that name, or of the strip derivative's, is the top's, since an absolute path
# may hold the name twice.
if {![regexp {^(.*)/scene_convolver(_strip)?(/[^/]*)*$} $::env(BUILD_DIR) -> build_root]} {
    error "settings: BUILD_DIR $::env(BUILD_DIR) is not under a scene_convolver folder"
}
set tile_views $build_root/scatter_tile/views
set tech_lef $cells/lef/sg13g2_tech.lef
set cell_lefs [list $cells/lef/sg13g2_stdcell.lef]
set macro_lefs [concat [lmap sram $sram_masters { string cat $srams/lef/$sram.lef }] \
    [list $tile_views/scatter_tile.lef]]

# The SRAMs' fast view is characterized at -55 C, the cells' at -40 C
set corner_libs [dict create]
foreach {corner cell_corner sram_corner} {
    slow    slow_1p08V_125C  slow_1p08V_125C
    typical typ_1p20V_25C    typ_1p20V_25C
    fast    fast_1p32V_m40C  fast_1p32V_m55C
} {
    dict set corner_libs $corner [concat \
        [list $cells/lib/sg13g2_stdcell_$cell_corner.lib] \
        [lmap sram $sram_masters { string cat $srams/lib/${sram}_$sram_corner.lib }] \
        [list $tile_views/scatter_tile_$corner.lib]]
}
set rc_script $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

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
set synth_sdc constraints/scene_convolver_func.sdc
set synth_blackboxes {scatter_tile}
set synth_block_libs [list $tile_views/scatter_tile_slow.lib]
set tie_low {sg13g2_tielo L_LO}
set tie_high {sg13g2_tiehi L_HI}

# Timing in layout
# Both functional modes read one SDC, at the period that clk_period_ns gives. The flow reads it at
# the 150 MHz grade's period, whose budgets are the tighter, so it closes setup for both grades
# and hold in both. Fill reports the flow's own timing in each functional mode.
set sdc_func constraints/scene_convolver_func.sdc
set sdc_func_150 $sdc_func
set sdc_shift constraints/scene_convolver_shift.sdc
set mode_periods {func 7.142 func_150 6.666}
set clk_period_ns [dict get $mode_periods func_150]
# Path groups that each stage's timing report gives
set path_groups {
    "delay-line reads"      {get_cells u_delay_line.u_copy_*.u_ram} {}
    "scene-table reads"     {get_cells u_control.u_tables.g_table*.u_ram.g_words_*.u_ram} {}
    "delay-line inputs"     {} {get_cells u_delay_line.u_copy_*.u_ram}
    "scene-table inputs"    {} {get_cells u_control.u_tables.g_table*.u_ram.g_words_*.u_ram}
    "input stage"           {} {get_cells u_input.*}
    "feeders"               {} {get_cells u_feeder_*}
    "transport"             {} {get_cells u_transport.*}
    "feed into tiles"       {} {get_pins u_tile_*/feed_*}
    "chain hops"            {} {get_pins {u_tile_*/psum_in_* u_tile_*/pchain_in_*}}
    "output stage"          {} {get_cells u_output.*}
    "sample output"         {} {get_ports m_axis_*}
    "loader"                {} {get_cells u_control.u_loader.*}
    "control port"          {} {get_cells u_control.u_port.*}
}
# The first tile's partial-sum inputs are tied low, and check_setup warns that tied pins may
# make gates inside the tile's timing model switch as one. That warning, on those pins alone,
# is accepted.
set accepted_warnings {STA-3793 {u_tile_0/psum_in_i[*] u_tile_0/psum_in_q[*]}}
set layout_corners {slow fast}
set layout_dont_use {
    sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp sg13g2_sighold
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlh* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2
    sg13g2_sdfbbp_1
}

# Floorplan: the outline script derives the L from the tile and SRAM sizes
set floorplan_script flow/scene_convolver/floorplan.tcl
set site CoreSite
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42
set signal_layers Metal2-Metal5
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

# Each chain enters at the control port's cfg_clk flip-flops by the notch, runs through the
# clk flip-flops of the arm and the band, the six tiles, which the RTL chains, and the output
# strip east of the last tile. Each group of flip-flops ends in a lockup latch on its clock.
# The arm and band are walked in rows from north to south, so that every chain reaches the
# band last and goes back west along it to the first tile.
set scan_segments {
    {flops  cfg_clk rows}
    {flops  clk     rows}
    {blocks scatter_tile}
    {flops  clk     columns {east_of scatter_tile}}
}

# Pins and power grid
set pins_script flow/scene_convolver/pins.tcl
set grid_script flow/scene_convolver/grid.tcl
set power_nets {VDD}
set ground_nets {VSS}

# Placement
set place_script flow/scene_convolver/place.tcl
set place_density 0.60
set repair_setup_margin 0.0
set repair_script flow/scene_convolver/reset_tree.tcl
# Up to eight tied pins share a tie cell within 20 um of it. Eight tied-low pins on the edge of
# the 256x64 SRAM (two a bit, 11.24 um apart) lie within 19.67 um of their centre.
set tie_share_distance 20.0
set tie_share_fanout 8

# Spare cells
# Groups by unit, placed before scan stitching. Every register lies within spare_radius of a
# group of its unit on the global placement, 15 um inside the limit of 90 um, since detailed
# placement moves both. Each unit's spare flip-flop takes the unit's clock and reset.
set spare_radius 75.0
set spare_units {
    input        u_input.*              clk     rst_n
    delay_line   u_delay_line.*         clk     rst_n
    feeder_0     u_feeder_0.*           clk     rst_n
    feeder_1     u_feeder_1.*           clk     rst_n
    feeder_2     u_feeder_2.*           clk     rst_n
    feeder_3     u_feeder_3.*           clk     rst_n
    feeder_4     u_feeder_4.*           clk     rst_n
    feeder_5     u_feeder_5.*           clk     rst_n
    transport    u_transport.*          clk     rst_n
    tables       u_control.u_tables.*   clk     rst_n
    loader       u_control.u_loader.*   clk     rst_n
    events       u_control.u_events.*   clk     rst_n
    control_port u_control.u_port.*     cfg_clk cfg_rst_n
    output       u_output.*             clk     rst_n
}
set spare_group {
    sg13g2_inv_2 sg13g2_inv_2 sg13g2_nand2_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_o21ai_1
    sg13g2_mux2_2 sg13g2_buf_4 sg13g2_sdfrbpq_1
}

# Clock tree
# The tile's model puts its registers about 1.2 ns (slow) behind its clock pin, which the tree
# builder counts, so the tile pins come early. Its skew limit of 0.15 ns keeps the six tile pins
# within the spread that the chain hops are budgeted for. Insertion delay and skew are judged at
# all registers of the block, the tiles' through their model. The SRAM clock pins stay on the
# tree, which balances them with the registers, and the hold margin covers their inputs.
set cts_cluster_size 8
set cts_buffer_distance 250.0
set cts_max_skew 0.15
set cts_max_latency 4.6
set cts_max_register_skew 0.8
set cts_max_block_spread 0.15
set cts_max_unshared_trunk 1.9
# Left to choose, the tree builder kept to buffers alone on the 52.92 um lower leg, since it
# expected the ways to the registers to differ much in depth. Every stage then cost about 0.14 ns
# instead of 0.09, and the tile clock pins came 2.05 ns after the root, over the trunk's 1.9 ns.
# Named here, the cells keep the inverters in the tree's upper levels, as in release 4.0's tree.
set cts_cells {
    sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
    sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16
}
set cts_setup_margin 0.05
set cts_hold_margin 0.10

# Routing
# Metal2 carries most pin access and Metal3 the band's feeder wires, so both keep more room
# in hand. Every input of a tile and every gate that a tile drives gets a diode, because the
# wires of this level charge gates inside the tile that no check of this level sees in full.
set route_script flow/scene_convolver/diodes.tcl
set routing_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set route_top_layer Metal5
set route_setup_margin 0.05
set route_hold_margin 0.08

# ECO
# Repair on the routed layout targets what sign-off judges: no negative slack, and slew and
# capacitance within their limits.
set eco_script flow/scene_convolver/reset_repair.tcl
set eco_setup_margin 0.0
set eco_hold_margin 0.0
set eco_slew_margin 0
set eco_cap_margin 0

# Fill and the final DEF
# Plain fill cells only: the decap cells break Metal1 spacing (M1.b) beside some cells.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set final_def_script flow/scene_convolver/def_vias.tcl

# Parasitics
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
# Capacitance of the extracted wires at the slow and fast corners, as maximum and minimum RC
set rcx_capacitance_scale {slow 1.12 typical 1.0 fast 0.88}

# Abstract views
# The chip routes TopMetal2 over the block and reaches the supply pins from there. Every layer
# up to TopMetal1 is blocked over the L, and nothing over the notch.
set obstruction_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}

# GDS: the tile's own layout and the kit's SRAMs
set stream_tech $::env(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt
set cell_gds [list $cells/gds/sg13g2_stdcell.gds]
set macro_gds [concat [lmap sram $sram_masters { string cat $srams/gds/$sram.gds }] \
    [list $build_root/scatter_tile/final.gds]]
