// Token and sample transport from the decision cycle to the tiles
//
// The period token (valid, chirp start, apply) leaves the decision cycle through registers at E1
// and E2, then steps one tile east every cycle, so the register loaded at E3 + t drives tile t's
// feed_valid and feed_start. Tile 5's token comes back west to the register at E9, which marks tile
// 0's first partial-sum word and starts the output stage's token. Tile t's interpolated sample
// passes t + 1 transport registers, the last loaded at E5 + t. The samples change once a period,
// so transport stage k is clocked only at E5 + k, by the token that steps beside it, and still
// takes each sample one cycle after the stage before it.
module feed_transport
  import scene_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          sample_valid,
  input  logic                          chirp_start,
  input  logic                          apply,
  output logic                          valid_e1,
  output logic                          valid_e2,
  output logic                          apply_e2,
  output logic                          valid_e3,
  input  logic [TILES*2*SAMPLE_W-1:0]   feed_sample,
  output logic [TILES*2*SAMPLE_W-1:0]   feed_data,
  output logic [TILES-1:0]              feed_valid,
  output logic [TILES-1:0]              feed_start,
  output logic                          valid_e9,
  output logic                          chirp_e9,
  output logic                          apply_e9
);

  localparam int WORD = 2 * SAMPLE_W;

  logic             chirp_e1;
  logic             apply_e1;
  logic             chirp_e2;
  logic [TILES-1:0] feed_chirp;

  // token, E1 to E2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_e1 <= 1'b0;
      chirp_e1 <= 1'b0;
      apply_e1 <= 1'b0;
      valid_e2 <= 1'b0;
      chirp_e2 <= 1'b0;
      apply_e2 <= 1'b0;
    end else begin
      valid_e1 <= sample_valid;
      chirp_e1 <= chirp_start;
      apply_e1 <= apply;
      valid_e2 <= valid_e1;
      chirp_e2 <= chirp_e1;
      apply_e2 <= apply_e1;
    end
  end

  // tile tokens, E3 + t
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_valid <= '0;
      feed_start <= '0;
      feed_chirp <= '0;
    end else begin
      feed_valid <= {feed_valid[TILES-2:0], valid_e2};
      feed_start <= {feed_start[TILES-2:0], apply_e2};
      feed_chirp <= {feed_chirp[TILES-2:0], chirp_e2};
    end
  end

  assign valid_e3 = feed_valid[0];

  // token at tile 0's partial-sum input, E9
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_e9 <= 1'b0;
      chirp_e9 <= 1'b0;
      apply_e9 <= 1'b0;
    end else begin
      valid_e9 <= feed_valid[TILES-1];
      chirp_e9 <= feed_chirp[TILES-1];
      apply_e9 <= feed_start[TILES-1];
    end
  end

  // stage clocks, E5 + k
  // The token loaded at E4 + k is high in the cycle before E5 + k. The feeders load their samples
  // at E4 with the token of E3, so every stage's input has changed exactly when its gate opens.
  logic [TILES-1:0] stage_token;
  logic [TILES-1:0] stage_clk;

  assign stage_token = {valid_e9, feed_valid[TILES-1:1]};

  for (genvar k = 0; k < TILES; k++) begin : g_stage_gate
    clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_token[k]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[k])
    );
  end

  // sample transport, E5 to E5 + t
  for (genvar tile = 0; tile < TILES; tile++) begin : g_transport
    logic [WORD-1:0] stage [tile+1];

    always_ff @(posedge stage_clk[0] or negedge rst_n) begin
      if (!rst_n) begin
        stage[0] <= '0;
      end else begin
        stage[0] <= feed_sample[tile*WORD +: WORD];
      end
    end

    for (genvar k = 1; k <= tile; k++) begin : g_hop
      always_ff @(posedge stage_clk[k] or negedge rst_n) begin
        if (!rst_n) begin
          stage[k] <= '0;
        end else begin
          stage[k] <= stage[k-1];
        end
      end
    end

    assign feed_data[tile*WORD +: WORD] = stage[tile];
  end

endmodule
