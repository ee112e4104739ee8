diff -ru a/rtl/scene_convolver.sv b/rtl/scene_convolver.sv
--- a/rtl/scene_convolver.sv
+++ b/rtl/scene_convolver.sv
@@ -42,6 +42,11 @@
 
   localparam int WORD = 2 * SAMPLE_W;
 
+  // -2048 becomes -2047
+  function automatic logic [11:0] symmetric_code(input logic [11:0] code);
+    return (code == 12'h800) ? 12'h801 : code;
+  endfunction
+
   // decision cycle
   logic [WORD-1:0]           sample_data;
   logic                      sample_valid;
@@ -52,6 +57,10 @@
   logic                      saturated;
   logic                      streaming;
 
+  // output register, before the symmetric range
+  logic [23:0]               output_data;
+  logic                      output_saturated;
+
   // control
   logic [TILES*8-1:0]        shadow_delay;
   logic [TILES*6-1:0]        shadow_fraction;
@@ -442,10 +451,17 @@
     .apply_e9      (apply_e9),
     .psum_i        (sum_i),
     .psum_q        (sum_q),
-    .m_axis_tdata  (m_axis_tdata),
+    .m_axis_tdata  (output_data),
     .m_axis_tvalid (m_axis_tvalid),
     .m_axis_tuser  (m_axis_tuser),
-    .saturated     (saturated)
+    .saturated     (output_saturated)
   );
 
+  // symmetric range
+  // The output register still saturates to -2048. A -2048 leaves the port as -2047 and counts as
+  // clipped, so both signs clip at 2047. The gates sit after the register because release 2.0's
+  // layout took this change in metal alone, and the port budget has room for them.
+  assign m_axis_tdata = {symmetric_code(output_data[23:12]), symmetric_code(output_data[11:0])};
+  assign saturated    = output_saturated | (output_data[23:12] == 12'h800) | (output_data[11:0] == 12'h800);
+
 endmodule
