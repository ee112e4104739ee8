// Sixteen-sample tap line that holds its samples in place. Each period the new sample is written
// into the entry after the newest one, so only that entry's clock runs, and tap k is the entry
// k places before the newest. The lanes select taps with the newest entry's index.
module tile_tap_line
  import scene_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            shift,
  input  logic [2*SAMPLE_W-1:0]           sample,
  output logic [TAPS-1:0][2*SAMPLE_W-1:0] entries,
  output logic [$clog2(TAPS)-1:0]         newest
);

  localparam int INDEX_W = $clog2(TAPS);

  logic                 pointer_clk;
  logic [INDEX_W-1:0]   next;
  logic [TAPS-1:0]      entry_write;
  logic [TAPS-1:0]      entry_clk;

  assign next = newest + INDEX_W'(1);

  // newest entry, once per period
  clock_gate u_pointer_gate (
    .clk       (clk),
    .enable    (shift),
    .scan_en   (scan_en),
    .gated_clk (pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      newest <= '0;
    end else begin
      newest <= next;
    end
  end

  // one clock gate per entry
  for (genvar entry = 0; entry < TAPS; entry++) begin : g_entry
    assign entry_write[entry] = shift & (next == INDEX_W'(entry));

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_write[entry]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry] or negedge rst_n) begin
      if (!rst_n) begin
        entries[entry] <= '0;
      end else begin
        entries[entry] <= sample;
      end
    end
  end

endmodule
