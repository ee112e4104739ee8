// Hardened tile of the scene convolver: SCATTERERS scatterers in LANES shared multiplier lanes. Each
// period the tile writes its sample into the tap line, turns and scales the selected taps of its
// scatterers and adds them to the partial sums passing from west to east, the even scatterers into
// the period's first word and the odd ones into the second. Scatterer records arrive on the
// parameter chain and take effect at a chirp-start sample.
module scatter_tile
  import scene_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [2*SAMPLE_W-1:0]       feed_data,
  input  logic                        feed_valid,
  input  logic                        feed_start,
  input  logic [PSUM_W-1:0]           psum_in_i,
  input  logic [PSUM_W-1:0]           psum_in_q,
  input  logic                        psum_in_valid,
  input  logic [PCHAIN_W-1:0]         pchain_in_data,
  input  logic                        pchain_in_valid,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  output logic [PSUM_W-1:0]           psum_out_i,
  output logic [PSUM_W-1:0]           psum_out_q,
  output logic                        psum_out_valid,
  output logic [PCHAIN_W-1:0]         pchain_out_data,
  output logic                        pchain_out_valid,
  output logic [TILE_SCAN_CHAINS-1:0] scan_out
);

  localparam int LANE_W = 2 * SAMPLE_W;

  // period token
  logic even_phase_step;
  logic odd_phase_step;
  logic even_gain_step;
  logic apply_phase;
  logic apply_gain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_phase_step <= 1'b0;
      odd_phase_step  <= 1'b0;
      even_gain_step  <= 1'b0;
      apply_phase     <= 1'b0;
      apply_gain      <= 1'b0;
    end else begin
      even_phase_step <= feed_valid;
      odd_phase_step  <= even_phase_step;
      even_gain_step  <= odd_phase_step;
      apply_phase     <= feed_start;
      apply_gain      <= apply_phase;
    end
  end

  // parameter chain
  logic [SCATTERERS-1:0][PCHAIN_W-1:0] shadow;

  tile_param_chain u_param_chain (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_data   (pchain_in_data),
    .in_valid  (pchain_in_valid),
    .shadow    (shadow),
    .out_data  (pchain_out_data),
    .out_valid (pchain_out_valid)
  );

  // tap line, written with the odd phase step
  logic [TAPS-1:0][2*SAMPLE_W-1:0] tap_entries;
  logic [$clog2(TAPS)-1:0]         tap_newest;

  tile_tap_line u_tap_line (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .shift   (odd_phase_step),
    .sample  (feed_data),
    .entries (tap_entries),
    .newest  (tap_newest)
  );

  // multiplier lanes
  logic signed [LANE_W-1:0] lane_sum_i [LANES];
  logic signed [LANE_W-1:0] lane_sum_q [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    tile_lane u_lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .even_phase_step (even_phase_step),
      .odd_phase_step  (odd_phase_step),
      .even_gain_step  (even_gain_step),
      .apply_phase     (apply_phase),
      .apply_gain      (apply_gain),
      .shadow_even     (shadow[2*lane]),
      .shadow_odd      (shadow[2*lane+1]),
      .tap_entries     (tap_entries),
      .tap_newest      (tap_newest),
      .sum_i           (lane_sum_i[lane]),
      .sum_q           (lane_sum_q[lane])
    );
  end

  // lane sum
  localparam int LANES_W = LANE_W + $clog2(LANES);

  logic signed [LANES_W-1:0] lanes_i;
  logic signed [LANES_W-1:0] lanes_q;
  logic signed [LANES_W-1:0] lanes_total_i;
  logic signed [LANES_W-1:0] lanes_total_q;

  always_comb begin
    lanes_i = '0;
    lanes_q = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lanes_i = lanes_i + LANES_W'(lane_sum_i[lane]);
      lanes_q = lanes_q + LANES_W'(lane_sum_q[lane]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lanes_total_i <= '0;
      lanes_total_q <= '0;
    end else begin
      lanes_total_i <= lanes_i;
      lanes_total_q <= lanes_q;
    end
  end

  // partial sum
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      psum_out_i     <= '0;
      psum_out_q     <= '0;
      psum_out_valid <= 1'b0;
    end else begin
      psum_out_i     <= PSUM_W'(lanes_total_i) + psum_in_i;
      psum_out_q     <= PSUM_W'(lanes_total_q) + psum_in_q;
      psum_out_valid <= psum_in_valid;
    end
  end

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
