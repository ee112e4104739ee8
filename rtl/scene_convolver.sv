// Scene convolver: input stage, delay line, feeders, scene control and output stage around six tiles

// Words of each scene table: 256, or 64 for the strip derivative
`ifndef SCENE_TABLE_WORDS
`define SCENE_TABLE_WORDS 256
`endif

module scene_convolver
  import scene_pkg::*;
#(
  parameter int TABLE_WORDS = `SCENE_TABLE_WORDS
) (
  input  logic                   clk,
  input  logic                   cfg_clk,
  input  logic                   rst_n,
  input  logic                   cfg_rst_n,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // sample input
  input  logic [19:0]            s_axis_tdata,
  input  logic                   s_axis_tvalid,
  input  logic                   s_axis_tuser,

  // sample output
  output logic [23:0]            m_axis_tdata,
  output logic                   m_axis_tvalid,
  output logic                   m_axis_tuser,

  // control port
  input  logic [11:0]            s_axil_awaddr,
  input  logic                   s_axil_awvalid,
  output logic                   s_axil_awready,
  input  logic [31:0]            s_axil_wdata,
  input  logic [3:0]             s_axil_wstrb,
  input  logic                   s_axil_wvalid,
  output logic                   s_axil_wready,
  output logic [1:0]             s_axil_bresp,
  output logic                   s_axil_bvalid,
  input  logic                   s_axil_bready,
  input  logic [11:0]            s_axil_araddr,
  input  logic                   s_axil_arvalid,
  output logic                   s_axil_arready,
  output logic [31:0]            s_axil_rdata,
  output logic [1:0]             s_axil_rresp,
  output logic                   s_axil_rvalid,
  input  logic                   s_axil_rready
);

  localparam int WORD = 2 * SAMPLE_W;

  // decision cycle
  logic [WORD-1:0]           sample_data;
  logic                      sample_valid;
  logic                      chirp_start;
  logic                      apply;
  logic                      underrun;
  logic                      phase_error;
  logic                      saturated;
  logic                      streaming;

  // control
  logic [TILES*8-1:0]        shadow_delay;
  logic [TILES*6-1:0]        shadow_fraction;
  logic [3:0]                shadow_shift;
  logic                      load_ready;

  // delay line and feeders
  logic [7:0]                write_pointer;
  logic [8:0]                fill_count;
  logic [TILES*8-1:0]        read_address;
  logic [TILES*WORD-1:0]     read_data;
  logic [TILES*WORD-1:0]     feed_sample;
  logic                      valid_e1;
  logic                      valid_e2;
  logic                      apply_e2;
  logic                      valid_e3;

  // tile inputs
  logic [TILES*WORD-1:0]     feed_data;
  logic [TILES-1:0]          feed_valid;
  logic [TILES-1:0]          feed_start;
  logic                      valid_e9;
  logic                      chirp_e9;
  logic                      apply_e9;

  // chain inputs of each tile
  logic [PCHAIN_W-1:0]         pchain_data [TILES];
  logic                        pchain_valid [TILES];
  logic [PSUM_W-1:0]           psum_i [TILES];
  logic [PSUM_W-1:0]           psum_q [TILES];
  logic                        psum_valid [TILES+1];
  logic [TILE_SCAN_CHAINS-1:0] scan_chain [TILES];

  // partial sums of the last tile
  logic [PSUM_W-1:0]           sum_i;
  logic [PSUM_W-1:0]           sum_q;

  // scene control
  scene_control #(
    .TABLE_WORDS (TABLE_WORDS)
  ) u_control (
    .clk            (clk),
    .cfg_clk        (cfg_clk),
    .rst_n          (rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .scan_en        (scan_en),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .shadow_delay   (shadow_delay),
    .shadow_frac    (shadow_fraction),
    .shadow_shift   (shadow_shift),
    .pchain_data    (pchain_data[0]),
    .pchain_valid   (pchain_valid[0]),
    .load_ready     (load_ready),
    .chirp_start    (chirp_start),
    .apply          (apply),
    .underrun       (underrun),
    .phase_error    (phase_error),
    .saturated      (saturated),
    .streaming      (streaming)
  );

  // input stage
  input_stage u_input (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tuser  (s_axis_tuser),
    .load_ready    (load_ready),
    .sample_data   (sample_data),
    .sample_valid  (sample_valid),
    .chirp_start   (chirp_start),
    .apply         (apply),
    .underrun      (underrun),
    .phase_error   (phase_error),
    .streaming     (streaming)
  );

  // delay line
  delay_line u_delay_line (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write_enable  (sample_valid),
    .read_enable   (valid_e1),
    .write_data    (sample_data),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_pointer (write_pointer),
    .fill_count    (fill_count)
  );

  // feeder of tile 0
  feeder u_feeder_0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .sample_valid    (sample_valid),
    .apply           (apply),
    .write_pointer   (write_pointer),
    .fill_count      (fill_count),
    .shadow_delay    (shadow_delay[0*8 +: 8]),
    .shadow_fraction (shadow_fraction[0*6 +: 6]),
    .valid_e2        (valid_e2),
    .apply_e2        (apply_e2),
    .valid_e3        (valid_e3),
    .read_address    (read_address[0*8 +: 8]),
    .read_data       (read_data[0*WORD +: WORD]),
    .feed_sample     (feed_sample[0*WORD +: WORD])
  );

  // feeder of tile 1
  feeder u_feeder_1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .sample_valid    (sample_valid),
    .apply           (apply),
    .write_pointer   (write_pointer),
    .fill_count      (fill_count),
    .shadow_delay    (shadow_delay[1*8 +: 8]),
    .shadow_fraction (shadow_fraction[1*6 +: 6]),
    .valid_e2        (valid_e2),
    .apply_e2        (apply_e2),
    .valid_e3        (valid_e3),
    .read_address    (read_address[1*8 +: 8]),
    .read_data       (read_data[1*WORD +: WORD]),
    .feed_sample     (feed_sample[1*WORD +: WORD])
  );

  // feeder of tile 2
  feeder u_feeder_2 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .sample_valid    (sample_valid),
    .apply           (apply),
    .write_pointer   (write_pointer),
    .fill_count      (fill_count),
    .shadow_delay    (shadow_delay[2*8 +: 8]),
    .shadow_fraction (shadow_fraction[2*6 +: 6]),
    .valid_e2        (valid_e2),
    .apply_e2        (apply_e2),
    .valid_e3        (valid_e3),
    .read_address    (read_address[2*8 +: 8]),
    .read_data       (read_data[2*WORD +: WORD]),
    .feed_sample     (feed_sample[2*WORD +: WORD])
  );

  // feeder of tile 3
  feeder u_feeder_3 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .sample_valid    (sample_valid),
    .apply           (apply),
    .write_pointer   (write_pointer),
    .fill_count      (fill_count),
    .shadow_delay    (shadow_delay[3*8 +: 8]),
    .shadow_fraction (shadow_fraction[3*6 +: 6]),
    .valid_e2        (valid_e2),
    .apply_e2        (apply_e2),
    .valid_e3        (valid_e3),
    .read_address    (read_address[3*8 +: 8]),
    .read_data       (read_data[3*WORD +: WORD]),
    .feed_sample     (feed_sample[3*WORD +: WORD])
  );

  // feeder of tile 4
  feeder u_feeder_4 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .sample_valid    (sample_valid),
    .apply           (apply),
    .write_pointer   (write_pointer),
    .fill_count      (fill_count),
    .shadow_delay    (shadow_delay[4*8 +: 8]),
    .shadow_fraction (shadow_fraction[4*6 +: 6]),
    .valid_e2        (valid_e2),
    .apply_e2        (apply_e2),
    .valid_e3        (valid_e3),
    .read_address    (read_address[4*8 +: 8]),
    .read_data       (read_data[4*WORD +: WORD]),
    .feed_sample     (feed_sample[4*WORD +: WORD])
  );

  // feeder of tile 5
  feeder u_feeder_5 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .sample_valid    (sample_valid),
    .apply           (apply),
    .write_pointer   (write_pointer),
    .fill_count      (fill_count),
    .shadow_delay    (shadow_delay[5*8 +: 8]),
    .shadow_fraction (shadow_fraction[5*6 +: 6]),
    .valid_e2        (valid_e2),
    .apply_e2        (apply_e2),
    .valid_e3        (valid_e3),
    .read_address    (read_address[5*8 +: 8]),
    .read_data       (read_data[5*WORD +: WORD]),
    .feed_sample     (feed_sample[5*WORD +: WORD])
  );

  // token and sample transport
  feed_transport u_transport (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .sample_valid (sample_valid),
    .chirp_start  (chirp_start),
    .apply        (apply),
    .valid_e1     (valid_e1),
    .valid_e2     (valid_e2),
    .apply_e2     (apply_e2),
    .valid_e3     (valid_e3),
    .feed_sample  (feed_sample),
    .feed_data    (feed_data),
    .feed_valid   (feed_valid),
    .feed_start   (feed_start),
    .valid_e9     (valid_e9),
    .chirp_e9     (chirp_e9),
    .apply_e9     (apply_e9)
  );

  // chain entries of tile 0
  assign psum_i[0]     = '0;
  assign psum_q[0]     = '0;
  assign psum_valid[0] = valid_e9;
  assign scan_chain[0] = scan_in;

  // tile 0
  scatter_tile u_tile_0 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .feed_data        (feed_data[0*WORD +: WORD]),
    .feed_valid       (feed_valid[0]),
    .feed_start       (feed_start[0]),
    .psum_in_i        (psum_i[0]),
    .psum_in_q        (psum_q[0]),
    .psum_in_valid    (psum_valid[0]),
    .pchain_in_data   (pchain_data[0]),
    .pchain_in_valid  (pchain_valid[0]),
    .scan_in          (scan_chain[0]),
    .psum_out_i       (psum_i[1]),
    .psum_out_q       (psum_q[1]),
    .psum_out_valid   (psum_valid[1]),
    .pchain_out_data  (pchain_data[1]),
    .pchain_out_valid (pchain_valid[1]),
    .scan_out         (scan_chain[1])
  );

  // tile 1
  scatter_tile u_tile_1 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .feed_data        (feed_data[1*WORD +: WORD]),
    .feed_valid       (feed_valid[1]),
    .feed_start       (feed_start[1]),
    .psum_in_i        (psum_i[1]),
    .psum_in_q        (psum_q[1]),
    .psum_in_valid    (psum_valid[1]),
    .pchain_in_data   (pchain_data[1]),
    .pchain_in_valid  (pchain_valid[1]),
    .scan_in          (scan_chain[1]),
    .psum_out_i       (psum_i[2]),
    .psum_out_q       (psum_q[2]),
    .psum_out_valid   (psum_valid[2]),
    .pchain_out_data  (pchain_data[2]),
    .pchain_out_valid (pchain_valid[2]),
    .scan_out         (scan_chain[2])
  );

  // tile 2
  scatter_tile u_tile_2 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .feed_data        (feed_data[2*WORD +: WORD]),
    .feed_valid       (feed_valid[2]),
    .feed_start       (feed_start[2]),
    .psum_in_i        (psum_i[2]),
    .psum_in_q        (psum_q[2]),
    .psum_in_valid    (psum_valid[2]),
    .pchain_in_data   (pchain_data[2]),
    .pchain_in_valid  (pchain_valid[2]),
    .scan_in          (scan_chain[2]),
    .psum_out_i       (psum_i[3]),
    .psum_out_q       (psum_q[3]),
    .psum_out_valid   (psum_valid[3]),
    .pchain_out_data  (pchain_data[3]),
    .pchain_out_valid (pchain_valid[3]),
    .scan_out         (scan_chain[3])
  );

  // tile 3
  scatter_tile u_tile_3 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .feed_data        (feed_data[3*WORD +: WORD]),
    .feed_valid       (feed_valid[3]),
    .feed_start       (feed_start[3]),
    .psum_in_i        (psum_i[3]),
    .psum_in_q        (psum_q[3]),
    .psum_in_valid    (psum_valid[3]),
    .pchain_in_data   (pchain_data[3]),
    .pchain_in_valid  (pchain_valid[3]),
    .scan_in          (scan_chain[3]),
    .psum_out_i       (psum_i[4]),
    .psum_out_q       (psum_q[4]),
    .psum_out_valid   (psum_valid[4]),
    .pchain_out_data  (pchain_data[4]),
    .pchain_out_valid (pchain_valid[4]),
    .scan_out         (scan_chain[4])
  );

  // tile 4
  scatter_tile u_tile_4 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .feed_data        (feed_data[4*WORD +: WORD]),
    .feed_valid       (feed_valid[4]),
    .feed_start       (feed_start[4]),
    .psum_in_i        (psum_i[4]),
    .psum_in_q        (psum_q[4]),
    .psum_in_valid    (psum_valid[4]),
    .pchain_in_data   (pchain_data[4]),
    .pchain_in_valid  (pchain_valid[4]),
    .scan_in          (scan_chain[4]),
    .psum_out_i       (psum_i[5]),
    .psum_out_q       (psum_q[5]),
    .psum_out_valid   (psum_valid[5]),
    .pchain_out_data  (pchain_data[5]),
    .pchain_out_valid (pchain_valid[5]),
    .scan_out         (scan_chain[5])
  );

  // tile 5
  scatter_tile u_tile_5 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .feed_data        (feed_data[5*WORD +: WORD]),
    .feed_valid       (feed_valid[5]),
    .feed_start       (feed_start[5]),
    .psum_in_i        (psum_i[5]),
    .psum_in_q        (psum_q[5]),
    .psum_in_valid    (psum_valid[5]),
    .pchain_in_data   (pchain_data[5]),
    .pchain_in_valid  (pchain_valid[5]),
    .scan_in          (scan_chain[5]),
    .psum_out_i       (sum_i),
    .psum_out_q       (sum_q),
    .psum_out_valid   (psum_valid[6]),
    .pchain_out_data  (),
    .pchain_out_valid (),
    .scan_out         (scan_out)
  );

  // output stage
  output_stage u_output (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .apply         (apply),
    .shadow_shift  (shadow_shift),
    .psum_valid    (psum_valid[6]),
    .chirp_e9      (chirp_e9),
    .apply_e9      (apply_e9),
    .psum_i        (sum_i),
    .psum_q        (sum_q),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tuser  (m_axis_tuser),
    .saturated     (saturated)
  );

endmodule
