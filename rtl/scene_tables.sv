// Scene tables: two single-port SRAMs shared by the loader and the host
//
// Each SRAM's control pins come from registers, which the loader claims first. A host request, held
// by the control port, takes the first cycle in which the loader leaves its table alone. A read lands
// in the SRAM's read register, which is clocked only after a read so that it keeps its word, and a
// host read then copies its half into a register that the control port takes on done.
module scene_tables #(
  parameter int TABLE_WORDS = 256
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        load_read,
  input  logic        load_table,
  input  logic [7:0]  load_address,
  output logic [63:0] load_data,
  input  logic        host_request,
  input  logic        host_write,
  input  logic        host_table,
  input  logic [7:0]  host_address,
  input  logic        host_half,
  input  logic [31:0] host_write_data,
  input  logic [3:0]  host_strobe,
  output logic        host_done,
  output logic [31:0] host_read_data
);

  logic [1:0]  ram_enable;
  logic [1:0]  ram_write;
  logic [7:0]  ram_address [2];
  logic [63:0] ram_data [2];
  logic [1:0]  read_pending;
  logic [1:0]  read_clock;
  logic [63:0] read_word [2];
  logic [2:0]  host_stage;
  logic        host_issue;
  logic        host_read_clock;
  logic [63:0] host_word;
  logic [7:0]  byte_enable;

  // host arbitration, loader first
  assign host_issue = host_request & ~host_done & ~(|host_stage) & ~(load_read & (load_table == host_table));

  // host write data and mask straight from the control port, which holds them through the request
  assign byte_enable = host_half ? {host_strobe, 4'b0000} : {4'b0000, host_strobe};

  for (genvar t = 0; t < 2; t++) begin : g_table
    logic load_hit;
    logic host_hit;

    assign load_hit = load_read & (load_table == 1'(t));
    assign host_hit = host_issue & (host_table == 1'(t));

    // control pins
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ram_enable[t]  <= 1'b0;
        ram_write[t]   <= 1'b0;
        ram_address[t] <= '0;
        read_pending[t] <= 1'b0;
      end else begin
        ram_enable[t]   <= load_hit | host_hit;
        ram_write[t]    <= host_hit & host_write;
        read_pending[t] <= ram_enable[t] & ~ram_write[t];
        if (load_hit) begin
          ram_address[t] <= load_address;
        end else if (host_hit) begin
          ram_address[t] <= host_address;
        end
      end
    end

    scene_table_ram #(
      .WORDS (TABLE_WORDS)
    ) u_ram (
      .clk         (clk),
      .enable      (ram_enable[t]),
      .write       (ram_write[t]),
      .address     (ram_address[t]),
      .write_data  ({host_write_data, host_write_data}),
      .byte_enable (byte_enable),
      .read_data   (ram_data[t])
    );

    // read register at the macro pins, clocked once per read
    clock_gate u_read_gate (
      .clk       (clk),
      .enable    (read_pending[t]),
      .scan_en   (scan_en),
      .gated_clk (read_clock[t])
    );

    logic [63:0] word;

    always_ff @(posedge read_clock[t] or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= ram_data[t];
      end
    end

    assign read_word[t] = word;
  end

  assign load_data = load_table ? read_word[1] : read_word[0];

  // host read pipeline: control pins, SRAM, read register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_stage <= '0;
      host_done  <= 1'b0;
    end else begin
      host_stage <= {host_stage[1:0], host_issue & ~host_write};
      host_done  <= host_request & (host_done | (host_issue & host_write) | host_stage[2]);
    end
  end

  // host read data
  assign host_word = host_table ? read_word[1] : read_word[0];

  clock_gate u_host_read_gate (
    .clk       (clk),
    .enable    (host_stage[2]),
    .scan_en   (scan_en),
    .gated_clk (host_read_clock)
  );

  always_ff @(posedge host_read_clock or negedge rst_n) begin
    if (!rst_n) begin
      host_read_data <= '0;
    end else begin
      host_read_data <= host_half ? host_word[63:32] : host_word[31:0];
    end
  end

endmodule
