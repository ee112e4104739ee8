diff -ruN a/rtl/control_port.sv b/rtl/control_port.sv
--- a/rtl/control_port.sv	2026-12-23 16:35:38.332787415 +0000
+++ b/rtl/control_port.sv	2026-12-23 16:35:38.444559428 +0000
@@ -32,10 +32,10 @@
   input  logic        swap_report,
   input  logic        swap_roles,
   input  logic        core_ready,
-  input  logic [3:0]  events,
+  input  logic [4:0]  events,
   input  logic [2:0]  core_status,
   output logic        events_request,
-  output logic [3:0]  events_mask,
+  output logic [4:0]  events_mask,
   input  logic        events_done,
   output logic        table_request,
   output logic        table_write,
@@ -105,7 +105,7 @@
     end else if (is_commit) begin
       register_value = {31'd0, committed};
     end else if (is_events) begin
-      register_value = {28'd0, events};
+      register_value = {27'd0, events};
     end else if (is_core_status) begin
       register_value = {29'd0, core_status};
     end
@@ -229,7 +229,7 @@
   assign s_axil_rdata   = read_data;
 
   // requests to the clk domain
-  assign events_mask      = write_data[3:0] & {4{write_strobe[0]}};
+  assign events_mask      = write_data[4:0] & {5{write_strobe[0]}};
   assign table_write      = access_write;
   assign table_address    = address[10:3];
   assign table_half       = address[2];
diff -ruN a/rtl/core_events.sv b/rtl/core_events.sv
--- a/rtl/core_events.sv	2026-12-23 16:35:38.332804356 +0000
+++ b/rtl/core_events.sv	2026-12-23 16:35:38.444487353 +0000
@@ -5,19 +5,20 @@
   input  logic       underrun,
   input  logic       phase_error,
   input  logic       missed_swap,
+  input  logic       saturated,
   input  logic       clear_request,
-  input  logic [3:0] clear_mask,
+  input  logic [4:0] clear_mask,
   output logic       clear_done,
   output logic       core_ready,
-  output logic [3:0] events
+  output logic [4:0] events
 );
 
-  logic [3:0] clear;
-  logic [2:0] flags;
+  logic [4:0] clear;
+  logic [3:0] flags;
   logic       reset_cleared;
 
   // one clear per request; done stays high until the request falls
-  assign clear = (clear_request & ~clear_done) ? clear_mask : 4'b0000;
+  assign clear = (clear_request & ~clear_done) ? clear_mask : 5'b00000;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -28,12 +29,12 @@
     end else begin
       core_ready    <= 1'b1;
       clear_done    <= clear_request;
-      flags         <= {missed_swap, phase_error, underrun} | (flags & ~clear[2:0]);
+      flags         <= {saturated, missed_swap, phase_error, underrun} | (flags & ~{clear[4], clear[2:0]});
       reset_cleared <= reset_cleared | clear[3];
     end
   end
 
   // CORE_RESET is held inverted, because the flip-flops only have a clear
-  assign events = {~reset_cleared, flags};
+  assign events = {flags[3], ~reset_cleared, flags[2:0]};
 
 endmodule
diff -ruN a/rtl/output_stage.sv b/rtl/output_stage.sv
--- a/rtl/output_stage.sv	2026-12-23 16:35:38.333125417 +0000
+++ b/rtl/output_stage.sv	2026-12-23 16:35:38.444347351 +0000
@@ -4,7 +4,8 @@
 // word follows at E17. The pair sum (E18) is shifted right with round half to even and saturated
 // into the output register (E19). The chirp-start and apply marks travel from E9 beside the chain. A shift taken from the shadow register at
 // the decision of an applied scene waits in a pending register until that sample's token reaches
-// E18, where it becomes the active shift.
+// E18, where it becomes the active shift. A sample that saturates raises the saturated mark
+// beside the output register, for the SATURATED event flag.
 module output_stage
   import scene_pkg::*;
 (
@@ -20,7 +21,8 @@
   input  logic [PSUM_W-1:0]   psum_q,
   output logic [23:0]         m_axis_tdata,
   output logic                m_axis_tvalid,
-  output logic                m_axis_tuser
+  output logic                m_axis_tuser,
+  output logic                saturated
 );
 
   localparam int FIRST_STAGE = 10;
@@ -68,6 +70,22 @@
     return scaled[11:0];
   endfunction
 
+  // rhe(value, amount) lies outside the 12-bit range, so scale() saturates it
+  function automatic logic out_of_range(
+    input logic [PSUM_W-1:0] value,
+    input logic [3:0]        amount
+  );
+    logic [14:0]            below_half;
+    logic                   odd_kept;
+    logic [PSUM_W:0]        biased;
+    logic signed [PSUM_W:0] scaled;
+    below_half = 15'h7fff >> (5'd16 - {1'b0, amount});
+    odd_kept   = (amount != 4'd0) & value[{1'b0, amount}];
+    biased     = {value[PSUM_W-1], value} + {{(PSUM_W-14){1'b0}}, below_half} + {{PSUM_W{1'b0}}, odd_kept};
+    scaled     = $signed(biased) >>> amount;
+    return (scaled > 2047) | (scaled < -2048);
+  endfunction
+
   // marks E10 to E18, words E16 to E18
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -173,10 +191,12 @@
       m_axis_tdata  <= '0;
       m_axis_tvalid <= 1'b0;
       m_axis_tuser  <= 1'b0;
+      saturated     <= 1'b0;
     end else begin
       m_axis_tdata  <= word_valid[LAST_STAGE] ? {scale(sum_q, shift), scale(sum_i, shift)} : '0;
       m_axis_tvalid <= word_valid[LAST_STAGE];
       m_axis_tuser  <= word_valid[LAST_STAGE] & token_chirp[LAST_STAGE];
+      saturated     <= word_valid[LAST_STAGE] & (out_of_range(sum_i, shift) | out_of_range(sum_q, shift));
     end
   end
 
diff -ruN a/rtl/scene_control.sv b/rtl/scene_control.sv
--- a/rtl/scene_control.sv	2026-12-23 16:35:38.333178497 +0000
+++ b/rtl/scene_control.sv	2026-12-23 16:35:38.444716452 +0000
@@ -34,6 +34,7 @@
   input  logic                apply,
   input  logic                underrun,
   input  logic                phase_error,
+  input  logic                saturated,
   input  logic                streaming
 );
 
@@ -43,11 +44,11 @@
   logic        swap_report;
   logic        swap_roles;
   logic        core_ready;
-  logic [3:0]  events;
+  logic [4:0]  events;
   logic        loading;
   logic        missed_swap;
   logic        events_request;
-  logic [3:0]  events_mask;
+  logic [4:0]  events_mask;
   logic        events_done;
   logic        table_request;
   logic        table_write;
@@ -113,6 +114,7 @@
     .underrun      (underrun),
     .phase_error   (phase_error),
     .missed_swap   (missed_swap),
+    .saturated     (saturated),
     .clear_request (events_request),
     .clear_mask    (events_mask),
     .clear_done    (events_done),
diff -ruN a/rtl/scene_convolver.sv b/rtl/scene_convolver.sv
--- a/rtl/scene_convolver.sv	2026-12-23 16:35:38.333196420 +0000
+++ b/rtl/scene_convolver.sv	2026-12-23 16:35:41.555035357 +0000
@@ -49,6 +49,7 @@
   logic                      apply;
   logic                      underrun;
   logic                      phase_error;
+  logic                      saturated;
   logic                      streaming;
 
   // control
@@ -122,6 +123,7 @@
     .apply          (apply),
     .underrun       (underrun),
     .phase_error    (phase_error),
+    .saturated      (saturated),
     .streaming      (streaming)
   );
 
@@ -442,7 +444,8 @@
     .psum_q        (sum_q),
     .m_axis_tdata  (m_axis_tdata),
     .m_axis_tvalid (m_axis_tvalid),
-    .m_axis_tuser  (m_axis_tuser)
+    .m_axis_tuser  (m_axis_tuser),
+    .saturated     (saturated)
   );
 
 endmodule
