// Control block: control port, scene tables, loader and core events
module scene_control
  import scene_pkg::*;
#(
  parameter int TABLE_WORDS = 256
) (
  input  logic                clk,
  input  logic                cfg_clk,
  input  logic                rst_n,
  input  logic                cfg_rst_n,
  input  logic                scan_en,
  input  logic [11:0]         s_axil_awaddr,
  input  logic                s_axil_awvalid,
  output logic                s_axil_awready,
  input  logic [31:0]         s_axil_wdata,
  input  logic [3:0]          s_axil_wstrb,
  input  logic                s_axil_wvalid,
  output logic                s_axil_wready,
  output logic [1:0]          s_axil_bresp,
  output logic                s_axil_bvalid,
  input  logic                s_axil_bready,
  input  logic [11:0]         s_axil_araddr,
  input  logic                s_axil_arvalid,
  output logic                s_axil_arready,
  output logic [31:0]         s_axil_rdata,
  output logic [1:0]          s_axil_rresp,
  output logic                s_axil_rvalid,
  input  logic                s_axil_rready,
  output logic [TILES*8-1:0]  shadow_delay,
  output logic [TILES*6-1:0]  shadow_frac,
  output logic [3:0]          shadow_shift,
  output logic [PCHAIN_W-1:0] pchain_data,
  output logic                pchain_valid,
  output logic                load_ready,
  input  logic                chirp_start,
  input  logic                apply,
  input  logic                underrun,
  input  logic                phase_error,
  input  logic                saturated,
  input  logic                streaming
);

  logic        active_table;
  logic        committed;
  logic        scene_valid;
  logic        swap_report;
  logic        swap_roles;
  logic        core_ready;
  logic [4:0]  events;
  logic        loading;
  logic        missed_swap;
  logic        events_request;
  logic [4:0]  events_mask;
  logic        events_done;
  logic        table_request;
  logic        table_write;
  logic        table_select;
  logic [7:0]  table_address;
  logic        table_half;
  logic [31:0] table_write_data;
  logic [3:0]  table_strobe;
  logic        table_done;
  logic [31:0] table_read_data;
  logic        load_read;
  logic        load_table;
  logic [7:0]  load_address;
  logic [63:0] load_data;

  // cfg_clk domain
  control_port #(
    .TABLE_WORDS (TABLE_WORDS)
  ) u_port (
    .cfg_clk          (cfg_clk),
    .cfg_rst_n        (cfg_rst_n),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .active_table     (active_table),
    .committed        (committed),
    .scene_valid      (scene_valid),
    .swap_report      (swap_report),
    .swap_roles       (swap_roles),
    .core_ready       (core_ready),
    .events           (events),
    .core_status      ({load_ready, loading, streaming}),
    .events_request   (events_request),
    .events_mask      (events_mask),
    .events_done      (events_done),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_select     (table_select),
    .table_address    (table_address),
    .table_half       (table_half),
    .table_write_data (table_write_data),
    .table_strobe     (table_strobe),
    .table_done       (table_done),
    .table_read_data  (table_read_data)
  );

  // clk domain
  core_events u_events (
    .clk           (clk),
    .rst_n         (rst_n),
    .underrun      (underrun),
    .phase_error   (phase_error),
    .missed_swap   (missed_swap),
    .saturated     (saturated),
    .clear_request (events_request),
    .clear_mask    (events_mask),
    .clear_done    (events_done),
    .core_ready    (core_ready),
    .events        (events)
  );

  scene_tables #(
    .TABLE_WORDS (TABLE_WORDS)
  ) u_tables (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .load_read       (load_read),
    .load_table      (load_table),
    .load_address    (load_address),
    .load_data       (load_data),
    .host_request    (table_request),
    .host_write      (table_write),
    .host_table      (table_select),
    .host_address    (table_address),
    .host_half       (table_half),
    .host_write_data (table_write_data),
    .host_strobe     (table_strobe),
    .host_done       (table_done),
    .host_read_data  (table_read_data)
  );

  scene_loader u_loader (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .active_table (active_table),
    .committed    (committed),
    .scene_valid  (scene_valid),
    .core_ready   (core_ready),
    .load_read    (load_read),
    .load_table   (load_table),
    .load_address (load_address),
    .load_data    (load_data),
    .shadow_delay (shadow_delay),
    .shadow_frac  (shadow_frac),
    .shadow_shift (shadow_shift),
    .pchain_data  (pchain_data),
    .pchain_valid (pchain_valid),
    .load_ready   (load_ready),
    .chirp_start  (chirp_start),
    .apply        (apply),
    .loading      (loading),
    .missed_swap  (missed_swap),
    .swap_report  (swap_report),
    .swap_roles   (swap_roles)
  );

endmodule
