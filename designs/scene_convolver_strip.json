{
 "top": "scene_convolver",
 "files": [
  "rtl/scene_pkg.sv",
  "rtl/clock_gate.sv",
  "rtl/quarter_wave_table.sv",
  "rtl/tile_tap_line.sv",
  "rtl/tile_param_chain.sv",
  "rtl/tile_lane.sv",
  "rtl/scatter_tile.sv",
  "rtl/input_stage.sv",
  "rtl/delay_line_ram.sv",
  "rtl/delay_line.sv",
  "rtl/feeder.sv",
  "rtl/feed_transport.sv",
  "rtl/output_stage.sv",
  "rtl/scene_table_ram.sv",
  "rtl/scene_tables.sv",
  "rtl/scene_loader.sv",
  "rtl/core_events.sv",
  "rtl/control_port.sv",
  "rtl/scene_control.sv",
  "rtl/scene_convolver.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 7.142,
   "target_ns": 7.142
  },
  {
   "port": "cfg_clk",
   "period_ns": 14.284,
   "target_ns": 14.284
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "cfg_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "scene_convolver_tb",
  "files": [
   "tb/scene_model.sv",
   "tb/scene_scoreboard.sv",
   "tb/axil_master.sv",
   "tb/stream_driver.sv",
   "tb/scene_convolver_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=limits",
   "+test=input",
   "+test=swap",
   "+test=control",
   "+test=core_reset",
   "+test=cfg_reset",
   "+test=reset_sweep",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=saturation",
   "+test=window"
  ],
  "defines": [
   "SCENE_TABLE_WORDS=64"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "tb/scene_model.sv",
 "macros": [
  "RM_IHPSG13_2P_256x32_c2_bm_bist",
  "RM_IHPSG13_1P_64x64_c2_bm_bist",
  "scatter_tile"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/scene_convolver_strip/settings.tcl",
  "sdc": [
   "constraints/scene_convolver_func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 },
 "defines": [
  "SCENE_TABLE_WORDS=64"
 ]
}
