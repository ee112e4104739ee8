// One multiplier lane, shared by an even and an odd scatterer of the tile. Each stage register takes
// the even scatterer in one cycle and the odd one in the next, so the lane serves both within a
// sample period. The coefficient stages (phase, quarter-wave table, gain) run one cycle ahead of the
// tap select, and the two meet at the complex multiply, whose products are summed before they are
// registered.
module tile_lane
  import scene_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            even_phase_step,
  input  logic                            odd_phase_step,
  input  logic                            even_gain_step,
  input  logic                            apply_phase,
  input  logic                            apply_gain,
  input  logic [PCHAIN_W-1:0]             shadow_even,
  input  logic [PCHAIN_W-1:0]             shadow_odd,
  input  logic [TAPS-1:0][2*SAMPLE_W-1:0] tap_entries,
  input  logic [$clog2(TAPS)-1:0]         tap_newest,
  output logic signed [2*SAMPLE_W-1:0]    sum_i,
  output logic signed [2*SAMPLE_W-1:0]    sum_q
);

  localparam int ACC_W       = 24;
  localparam int OFFSET_W    = 16;
  localparam int GAIN_W      = 8;
  localparam int TAP_W       = $clog2(TAPS);
  localparam int PHASE_W     = 10;
  localparam int INDEX_W     = PHASE_W - 2;
  localparam int TRIG_W      = 9;
  localparam int SCALED_W    = GAIN_W + TRIG_W + 1;
  localparam int COEF_SHIFT  = 7;
  localparam int COEF_W      = 10;
  localparam int PRODUCT_W   = COEF_W + SAMPLE_W - 1;
  localparam int OFFSET_LSB  = TAP_W + GAIN_W;
  localparam int INCR_LSB    = OFFSET_LSB + OFFSET_W;

  localparam logic signed [SCALED_W-1:0] ROUND_HALF = SCALED_W'(1) << (COEF_SHIFT - 1);

  // record fields
  logic [ACC_W-1:0]    shadow_even_increment;
  logic [OFFSET_W-1:0] shadow_even_offset;
  logic [GAIN_W-1:0]   shadow_even_gain;
  logic [TAP_W-1:0]    shadow_even_tap;
  logic [ACC_W-1:0]    shadow_odd_increment;
  logic [OFFSET_W-1:0] shadow_odd_offset;
  logic [GAIN_W-1:0]   shadow_odd_gain;
  logic [TAP_W-1:0]    shadow_odd_tap;

  assign shadow_even_increment = shadow_even[INCR_LSB +: ACC_W];
  assign shadow_even_offset    = shadow_even[OFFSET_LSB +: OFFSET_W];
  assign shadow_even_gain      = shadow_even[TAP_W +: GAIN_W];
  assign shadow_even_tap       = shadow_even[0 +: TAP_W];
  assign shadow_odd_increment  = shadow_odd[INCR_LSB +: ACC_W];
  assign shadow_odd_offset     = shadow_odd[OFFSET_LSB +: OFFSET_W];
  assign shadow_odd_gain       = shadow_odd[TAP_W +: GAIN_W];
  assign shadow_odd_tap        = shadow_odd[0 +: TAP_W];

  // clock gates
  logic apply_phase_clk;
  logic apply_gain_clk;
  logic even_step_clk;
  logic odd_step_clk;

  clock_gate u_apply_phase_gate (
    .clk       (clk),
    .enable    (apply_phase),
    .scan_en   (scan_en),
    .gated_clk (apply_phase_clk)
  );

  clock_gate u_apply_gain_gate (
    .clk       (clk),
    .enable    (apply_gain),
    .scan_en   (scan_en),
    .gated_clk (apply_gain_clk)
  );

  clock_gate u_even_step_gate (
    .clk       (clk),
    .enable    (even_phase_step),
    .scan_en   (scan_en),
    .gated_clk (even_step_clk)
  );

  clock_gate u_odd_step_gate (
    .clk       (clk),
    .enable    (odd_phase_step),
    .scan_en   (scan_en),
    .gated_clk (odd_step_clk)
  );

  // active increment and offset
  logic [ACC_W-1:0]    increment_even;
  logic [OFFSET_W-1:0] offset_even;
  logic [ACC_W-1:0]    increment_odd;
  logic [OFFSET_W-1:0] offset_odd;

  always_ff @(posedge apply_phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      increment_even <= '0;
      offset_even    <= '0;
      increment_odd  <= '0;
      offset_odd     <= '0;
    end else begin
      increment_even <= shadow_even_increment;
      offset_even    <= shadow_even_offset;
      increment_odd  <= shadow_odd_increment;
      offset_odd     <= shadow_odd_offset;
    end
  end

  // active gain and tap
  logic [GAIN_W-1:0] gain_even;
  logic [TAP_W-1:0]  tap_even;
  logic [GAIN_W-1:0] gain_odd;
  logic [TAP_W-1:0]  tap_odd;

  always_ff @(posedge apply_gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_even <= '0;
      tap_even  <= '0;
      gain_odd  <= '0;
      tap_odd   <= '0;
    end else begin
      gain_even <= shadow_even_gain;
      tap_even  <= shadow_even_tap;
      gain_odd  <= shadow_odd_gain;
      tap_odd   <= shadow_odd_tap;
    end
  end

  // phase stage
  // The even scatterer of a chirp-start sample takes its increment and offset straight from the
  // shadow record, because the active registers load at the same edge.
  logic [ACC_W-1:0]    accumulator_even;
  logic [ACC_W-1:0]    accumulator_odd;
  logic [ACC_W-1:0]    accumulator;
  logic [ACC_W-1:0]    increment;
  logic [OFFSET_W-1:0] offset;
  logic [ACC_W-1:0]    advanced;
  logic [PHASE_W-1:0]  theta;
  logic [PHASE_W-1:0]  phase;

  always_comb begin
    if (!even_phase_step) begin
      accumulator = accumulator_odd;
      increment   = increment_odd;
      offset      = offset_odd;
    end else if (apply_phase) begin
      accumulator = accumulator_even;
      increment   = shadow_even_increment;
      offset      = shadow_even_offset;
    end else begin
      accumulator = accumulator_even;
      increment   = increment_even;
      offset      = offset_even;
    end
  end

  assign advanced = accumulator + increment;
  assign theta    = PHASE_W'((accumulator + increment + {offset, (ACC_W - OFFSET_W)'(0)}) >> (ACC_W - PHASE_W));

  always_ff @(posedge even_step_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_even <= '0;
    end else begin
      accumulator_even <= advanced;
    end
  end

  always_ff @(posedge odd_step_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_odd <= '0;
    end else begin
      accumulator_odd <= advanced;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= theta;
    end
  end

  // table stage
  logic [1:0]                quadrant;
  logic [INDEX_W-1:0]        sine_index;
  logic [INDEX_W-1:0]        cosine_index;
  logic [TRIG_W-2:0]         sine_magnitude;
  logic [TRIG_W-2:0]         cosine_magnitude;
  logic signed [TRIG_W-1:0]  sine;
  logic signed [TRIG_W-1:0]  cosine;

  assign quadrant     = phase[PHASE_W-1 -: 2];
  assign sine_index   = phase[INDEX_W-1:0] ^ {INDEX_W{quadrant[0]}};
  assign cosine_index = ~sine_index;

  quarter_wave_table u_sine_table (
    .index (sine_index),
    .value (sine_magnitude)
  );

  quarter_wave_table u_cosine_table (
    .index (cosine_index),
    .value (cosine_magnitude)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sine   <= '0;
      cosine <= '0;
    end else begin
      sine   <= quadrant[1] ? -signed'({1'b0, sine_magnitude}) : signed'({1'b0, sine_magnitude});
      cosine <= (quadrant[1] ^ quadrant[0]) ? -signed'({1'b0, cosine_magnitude}) : signed'({1'b0, cosine_magnitude});
    end
  end

  // gain stage, rounded half up
  logic [GAIN_W-1:0]          gain;
  logic signed [SCALED_W-1:0] cosine_scaled;
  logic signed [SCALED_W-1:0] sine_scaled;
  logic signed [COEF_W-1:0]   coef_i;
  logic signed [COEF_W-1:0]   coef_q;

  assign gain           = even_gain_step ? gain_even : gain_odd;
  assign cosine_scaled  = signed'({1'b0, gain}) * cosine;
  assign sine_scaled    = signed'({1'b0, gain}) * sine;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_i <= '0;
      coef_q <= '0;
    end else begin
      coef_i <= COEF_W'((cosine_scaled + ROUND_HALF) >>> COEF_SHIFT);
      coef_q <= COEF_W'((sine_scaled + ROUND_HALF) >>> COEF_SHIFT);
    end
  end

  // tap select, in step with the gain stage
  logic [TAP_W-1:0]           tap;
  logic [TAP_W-1:0]           tap_entry;
  logic signed [SAMPLE_W-1:0] sample_i;
  logic signed [SAMPLE_W-1:0] sample_q;

  assign tap       = even_gain_step ? tap_even : tap_odd;
  assign tap_entry = tap_newest - tap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_i <= '0;
      sample_q <= '0;
    end else begin
      sample_i <= tap_entries[tap_entry][SAMPLE_W-1:0];
      sample_q <= tap_entries[tap_entry][2*SAMPLE_W-1:SAMPLE_W];
    end
  end

  // complex multiply
  logic signed [PRODUCT_W-1:0] product_ii;
  logic signed [PRODUCT_W-1:0] product_qq;
  logic signed [PRODUCT_W-1:0] product_iq;
  logic signed [PRODUCT_W-1:0] product_qi;

  assign product_ii = coef_i * sample_i;
  assign product_qq = coef_q * sample_q;
  assign product_iq = coef_i * sample_q;
  assign product_qi = coef_q * sample_i;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
    end else begin
      sum_i <= product_ii - product_qq;
      sum_q <= product_iq + product_qi;
    end
  end

endmodule
