// Control port: AXI4-Lite slave and the configuration registers
//
// The slave takes one transaction at a time, writes before reads, and answers from registers only.
// Accesses to the core domain are refused while CORE_READY is low. EVENTS clears and table accesses
// go to the clk domain as a request level that stays high until that domain reports done, or until
// CORE_READY falls, which answers the access with SLVERR.
module control_port
  import scene_pkg::*;
#(
  parameter int TABLE_WORDS = 256
) (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        active_table,
  output logic        committed,
  output logic        scene_valid,
  input  logic        swap_report,
  input  logic        swap_roles,
  input  logic        core_ready,
  input  logic [4:0]  events,
  input  logic [2:0]  core_status,
  output logic        events_request,
  output logic [4:0]  events_mask,
  input  logic        events_done,
  output logic        table_request,
  output logic        table_write,
  output logic        table_select,
  output logic [7:0]  table_address,
  output logic        table_half,
  output logic [31:0] table_write_data,
  output logic [3:0]  table_strobe,
  input  logic        table_done,
  input  logic [31:0] table_read_data
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [31:0] ID_VALUE = {16'h5343, 8'(SCATTERERS), 8'(TILES)};

  typedef enum logic [1:0] {
    IDLE    = 2'b00,
    ACCEPT  = 2'b01,
    WAIT    = 2'b10,
    RESPOND = 2'b11
  } state_t;

  state_t      state;
  logic        write_ready;
  logic        read_ready;
  logic        access_write;
  logic [11:2] address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [1:0]  response;
  logic        write_response_valid;
  logic        read_response_valid;
  logic [31:0] read_data;

  logic        is_table;
  logic        is_id;
  logic        is_status;
  logic        is_commit;
  logic        is_events;
  logic        is_core_status;
  logic        is_core;
  logic        refused;
  logic        commit_write;
  logic [31:0] register_value;

  // Word address bits that must be zero in the table window. A window of 64 words leaves 0xA00 to
  // 0xFFF unmapped; with 256 words the mask is empty.
  localparam logic [7:0] WINDOW_MASK = 8'(256 - TABLE_WORDS);

  // decode
  assign is_table       = address[11] & ~|(address[10:3] & WINDOW_MASK);
  assign is_id          = ~address[11] & (address[10:2] == 9'd0);
  assign is_status      = ~address[11] & (address[10:2] == 9'd1);
  assign is_commit      = ~address[11] & (address[10:2] == 9'd2);
  assign is_events      = ~address[11] & (address[10:2] == 9'd3);
  assign is_core_status = ~address[11] & (address[10:2] == 9'd4);
  assign is_core        = is_table | is_commit | is_events | is_core_status;

  assign refused = ~(is_table | is_id | is_status | is_core) | (is_core & ~core_ready) | (is_table & access_write & committed);

  assign commit_write = (state == ACCEPT) & ~refused & is_commit & access_write & write_strobe[0] & write_data[0];

  always_comb begin
    register_value = '0;
    if (is_id) begin
      register_value = ID_VALUE;
    end else if (is_status) begin
      register_value = {28'd0, core_ready, scene_valid, committed, active_table};
    end else if (is_commit) begin
      register_value = {31'd0, committed};
    end else if (is_events) begin
      register_value = {27'd0, events};
    end else if (is_core_status) begin
      register_value = {29'd0, core_status};
    end
  end

  // transaction sequence
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      state                <= IDLE;
      write_ready          <= 1'b0;
      read_ready           <= 1'b0;
      access_write         <= 1'b0;
      address              <= '0;
      write_data           <= '0;
      write_strobe         <= '0;
      table_select         <= 1'b0;
      events_request       <= 1'b0;
      table_request        <= 1'b0;
      response             <= OKAY;
      write_response_valid <= 1'b0;
      read_response_valid  <= 1'b0;
      read_data            <= '0;
    end else begin
      unique case (state)
        IDLE: begin
          if (s_axil_awvalid && s_axil_wvalid) begin
            state        <= ACCEPT;
            write_ready  <= 1'b1;
            access_write <= 1'b1;
            address      <= s_axil_awaddr[11:2];
            write_data   <= s_axil_wdata;
            write_strobe <= s_axil_wstrb;
          end else if (s_axil_arvalid) begin
            state        <= ACCEPT;
            read_ready   <= 1'b1;
            access_write <= 1'b0;
            address      <= s_axil_araddr[11:2];
          end
        end
        ACCEPT: begin
          write_ready  <= 1'b0;
          read_ready   <= 1'b0;
          table_select <= ~active_table;
          if (refused) begin
            state                <= RESPOND;
            response             <= SLVERR;
            write_response_valid <= access_write;
            read_response_valid  <= ~access_write;
            read_data            <= '0;
          end else if (is_table) begin
            state         <= WAIT;
            table_request <= 1'b1;
          end else if (is_events && access_write) begin
            state          <= WAIT;
            events_request <= 1'b1;
          end else begin
            state                <= RESPOND;
            response             <= OKAY;
            write_response_valid <= access_write;
            read_response_valid  <= ~access_write;
            read_data            <= register_value;
          end
        end
        WAIT: begin
          if (table_done || events_done) begin
            state                <= RESPOND;
            table_request        <= 1'b0;
            events_request       <= 1'b0;
            response             <= OKAY;
            write_response_valid <= access_write;
            read_response_valid  <= ~access_write;
            read_data            <= table_read_data;
          end else if (!core_ready) begin
            state                <= RESPOND;
            table_request        <= 1'b0;
            events_request       <= 1'b0;
            response             <= SLVERR;
            write_response_valid <= access_write;
            read_response_valid  <= ~access_write;
            read_data            <= '0;
          end
        end
        RESPOND: begin
          if (access_write ? s_axil_bready : s_axil_rready) begin
            state                <= IDLE;
            write_response_valid <= 1'b0;
            read_response_valid  <= 1'b0;
          end
        end
      endcase
    end
  end

  // configuration state
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      active_table <= 1'b0;
      committed    <= 1'b0;
      scene_valid  <= 1'b0;
    end else begin
      if (swap_report) begin
        scene_valid <= 1'b1;
      end
      if (swap_report && swap_roles) begin
        active_table <= ~active_table;
        committed    <= 1'b0;
      end else if (commit_write) begin
        committed <= 1'b1;
      end
    end
  end

  // ports
  assign s_axil_awready = write_ready;
  assign s_axil_wready  = write_ready;
  assign s_axil_arready = read_ready;
  assign s_axil_bvalid  = write_response_valid;
  assign s_axil_rvalid  = read_response_valid;
  assign s_axil_bresp   = response;
  assign s_axil_rresp   = response;
  assign s_axil_rdata   = read_data;

  // requests to the clk domain
  assign events_mask      = write_data[4:0] & {5{write_strobe[0]}};
  assign table_write      = access_write;
  assign table_address    = address[10:3];
  assign table_half       = address[2];
  assign table_write_data = write_data;
  assign table_strobe     = write_strobe;

endmodule
