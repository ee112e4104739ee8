// Output stage: pair sum, shift with rounding to even, saturation to -2047 and 2047
//
// Tile 5's partial-sum valid marks the even word of a period, which is taken at E16, and the odd
// word follows at E17. The pair sum (E18) is shifted right with round half to even and saturated
// into the output register (E19). The chirp-start and apply marks travel from E9 beside the chain. A shift taken from the shadow register at
// the decision of an applied scene waits in a pending register until that sample's token reaches
// E18, where it becomes the active shift. A sample that saturates raises the saturated mark
// beside the output register, for the SATURATED event flag.
module output_stage
  import scene_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                apply,
  input  logic [3:0]          shadow_shift,
  input  logic                psum_valid,
  input  logic                chirp_e9,
  input  logic                apply_e9,
  input  logic [PSUM_W-1:0]   psum_i,
  input  logic [PSUM_W-1:0]   psum_q,
  output logic [23:0]         m_axis_tdata,
  output logic                m_axis_tvalid,
  output logic                m_axis_tuser,
  output logic                saturated
);

  localparam int FIRST_STAGE = 10;
  localparam int SHIFT_STAGE = 17;
  localparam int LAST_STAGE  = 18;

  logic [LAST_STAGE:16]          word_valid;
  logic [LAST_STAGE:FIRST_STAGE] token_chirp;
  logic [SHIFT_STAGE:FIRST_STAGE] token_apply;
  logic                          even_clk;
  logic                          odd_clk;
  logic                          sum_clk;
  logic                          pending_clk;
  logic                          shift_clk;
  logic [PSUM_W-1:0]             even_i;
  logic [PSUM_W-1:0]             even_q;
  logic [PSUM_W-1:0]             odd_i;
  logic [PSUM_W-1:0]             odd_q;
  logic [PSUM_W-1:0]             sum_i;
  logic [PSUM_W-1:0]             sum_q;
  logic [3:0]                    pending_shift;
  logic [3:0]                    shift;

  // rhe(value, amount) saturated to -2047 and 2047
  // Adding 2^(amount-1) - 1 and the lowest kept bit before the arithmetic shift rounds a tie to the
  // even neighbour. The range is symmetric, so a rounded -2048 leaves as -2047.
  function automatic logic [11:0] scale(
    input logic [PSUM_W-1:0] value,
    input logic [3:0]        amount
  );
    logic [14:0]            below_half;
    logic                   odd_kept;
    logic [PSUM_W:0]        biased;
    logic signed [PSUM_W:0] scaled;
    below_half = 15'h7fff >> (5'd16 - {1'b0, amount});
    odd_kept   = (amount != 4'd0) & value[{1'b0, amount}];
    biased     = {value[PSUM_W-1], value} + {{(PSUM_W-14){1'b0}}, below_half} + {{PSUM_W{1'b0}}, odd_kept};
    scaled     = $signed(biased) >>> amount;
    if (scaled > 2047) begin
      return 12'h7ff;
    end
    if (scaled < -2047) begin
      return 12'h801;
    end
    return scaled[11:0];
  endfunction

  // rhe(value, amount) lies outside -2047 to 2047, so scale() saturates it
  function automatic logic out_of_range(
    input logic [PSUM_W-1:0] value,
    input logic [3:0]        amount
  );
    logic [14:0]            below_half;
    logic                   odd_kept;
    logic [PSUM_W:0]        biased;
    logic signed [PSUM_W:0] scaled;
    below_half = 15'h7fff >> (5'd16 - {1'b0, amount});
    odd_kept   = (amount != 4'd0) & value[{1'b0, amount}];
    biased     = {value[PSUM_W-1], value} + {{(PSUM_W-14){1'b0}}, below_half} + {{PSUM_W{1'b0}}, odd_kept};
    scaled     = $signed(biased) >>> amount;
    return (scaled > 2047) | (scaled < -2047);
  endfunction

  // marks E10 to E18, words E16 to E18
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid  <= '0;
      token_chirp <= '0;
      token_apply <= '0;
    end else begin
      word_valid  <= {word_valid[LAST_STAGE-1:16], psum_valid};
      token_chirp <= {token_chirp[LAST_STAGE-1:FIRST_STAGE], chirp_e9};
      token_apply <= {token_apply[SHIFT_STAGE-1:FIRST_STAGE], apply_e9};
    end
  end

  // clock gates
  clock_gate u_even_gate (
    .clk       (clk),
    .enable    (psum_valid),
    .scan_en   (scan_en),
    .gated_clk (even_clk)
  );

  clock_gate u_odd_gate (
    .clk       (clk),
    .enable    (word_valid[16]),
    .scan_en   (scan_en),
    .gated_clk (odd_clk)
  );

  clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (word_valid[17]),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (apply),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  clock_gate u_shift_gate (
    .clk       (clk),
    .enable    (token_apply[SHIFT_STAGE]),
    .scan_en   (scan_en),
    .gated_clk (shift_clk)
  );

  // even word, E16
  always_ff @(posedge even_clk or negedge rst_n) begin
    if (!rst_n) begin
      even_i <= '0;
      even_q <= '0;
    end else begin
      even_i <= psum_i;
      even_q <= psum_q;
    end
  end

  // odd word, E17
  always_ff @(posedge odd_clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_i <= '0;
      odd_q <= '0;
    end else begin
      odd_i <= psum_i;
      odd_q <= psum_q;
    end
  end

  // pair sum, E18
  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
    end else begin
      sum_i <= even_i + odd_i;
      sum_q <= even_q + odd_q;
    end
  end

  // output shift: pending from the decision, active from E18
  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_shift <= '0;
    end else begin
      pending_shift <= shadow_shift;
    end
  end

  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= '0;
    end else begin
      shift <= pending_shift;
    end
  end

  // output register, E19
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tdata  <= '0;
      m_axis_tvalid <= 1'b0;
      m_axis_tuser  <= 1'b0;
      saturated     <= 1'b0;
    end else begin
      m_axis_tdata  <= word_valid[LAST_STAGE] ? {scale(sum_q, shift), scale(sum_i, shift)} : '0;
      m_axis_tvalid <= word_valid[LAST_STAGE];
      m_axis_tuser  <= word_valid[LAST_STAGE] & token_chirp[LAST_STAGE];
      saturated     <= word_valid[LAST_STAGE] & (out_of_range(sum_i, shift) | out_of_range(sum_q, shift));
    end
  end

endmodule
