// Scene-table SRAM, 256 or 64 words of 64 bits, one port, byte write mask
module scene_table_ram #(
  parameter int WORDS = 256
) (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  input  logic [7:0]  byte_enable,
  output logic [63:0] read_data
);

  logic [63:0] bit_mask;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bit_mask[8*b +: 8] = {8{byte_enable[b]}};
    end
  end

  if (WORDS == 64) begin : g_words_64
    RM_IHPSG13_1P_64x64_c2_bm_bist u_ram (
      .A_CLK       (clk),
      .A_MEN       (enable),
      .A_WEN       (write),
      .A_REN       (~write),
      .A_ADDR      (address[5:0]),
      .A_DIN       (write_data),
      .A_DLY       (1'b1),
      .A_DOUT      (read_data),
      .A_BM        (bit_mask),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR ('0),
      .A_BIST_DIN  ('0),
      .A_BIST_BM   ('0)
    );
  end else begin : g_words_256
    RM_IHPSG13_1P_256x64_c2_bm_bist u_ram (
      .A_CLK       (clk),
      .A_MEN       (enable),
      .A_WEN       (write),
      .A_REN       (~write),
      .A_ADDR      (address),
      .A_DIN       (write_data),
      .A_DLY       (1'b1),
      .A_DOUT      (read_data),
      .A_BM        (bit_mask),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR ('0),
      .A_BIST_DIN  ('0),
      .A_BIST_BM   ('0)
    );
  end

endmodule
