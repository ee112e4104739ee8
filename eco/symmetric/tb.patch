diff -ru a/tb/scene_convolver_tb.sv b/tb/scene_convolver_tb.sv
--- a/tb/scene_convolver_tb.sv
+++ b/tb/scene_convolver_tb.sv
@@ -1749,14 +1749,28 @@
     scene[54] = shift_word(shift);
   endfunction
 
+  // code on the port for a rounded value: the range is symmetric, -2047 to 2047
+  function automatic int port_code(longint rounded);
+    if (rounded > 2047)
+      return 2047;
+    if (rounded < -2047)
+      return -2047;
+    return int'(rounded);
+  endfunction
+
   // One sample through the output stage. The model must land on the planned values after the
-  // shift and rounding, and EVENTS must show SATURATED exactly when one of them is out of range,
-  // beside the other flags given. A set SATURATED is cleared again.
+  // shift and rounding, the port must show them clipped to -2047 to 2047, and EVENTS must show
+  // SATURATED exactly when one of them was clipped, beside the other flags given. A set
+  // SATURATED is cleared again.
   task automatic saturation_case(int in_i, int in_q, longint rounded_i, longint rounded_q,
                                  string what, logic [3:0] others = 4'b0000);
     bit     saturates;
+    int     code_i;
+    int     code_q;
     longint captured;
-    saturates = rounded_i > 2047 || rounded_i < -2048 || rounded_q > 2047 || rounded_q < -2048;
+    code_i    = port_code(rounded_i);
+    code_q    = port_code(rounded_q);
+    saturates = code_i != rounded_i || code_q != rounded_q;
     u_stream.push_sample({10'(in_q), 10'(in_i)}, 0, 1);
     while (u_stream.sample_plan.size() > 0)
       @(posedge clk);
@@ -1767,6 +1781,11 @@
       sb.error($sformatf("%s: sample (%0d, %0d) gives (%0d, %0d) at edge %0d, planned (%0d, %0d) at edge %0d",
                          what, in_i, in_q, sb.last_word.rounded_i, sb.last_word.rounded_q,
                          sb.last_word_edge, rounded_i, rounded_q, captured + LATENCY));
+    if (sb.last_output_edge != captured + LATENCY ||
+        sb.last_output != {12'(code_q), 12'(code_i)})
+      sb.error($sformatf("%s: port shows (%0d, %0d) at edge %0d, expected (%0d, %0d) at edge %0d",
+                         what, $signed(sb.last_output[11:0]), $signed(sb.last_output[23:12]),
+                         sb.last_output_edge, code_i, code_q, captured + LATENCY));
     wait_cycles(4);
     events_expect({saturates, others}, $sformatf("EVENTS after %s", what));
     if (saturates) begin
@@ -1776,6 +1795,13 @@
     end
   endtask
 
+  // one scatterer's scene loaded and applied at a chirp start
+  task automatic swap_in(int gain, int angle, int shift);
+    single_scatterer_scene(gain, angle, shift);
+    load_scene();
+    chirp();
+  endtask
+
   // a period of three cycles on zero samples, which sets PHASE_ERROR
   task automatic zero_stretch();
     u_stream.push_cycle(1, '0, 0);
@@ -1967,13 +1993,20 @@
     events_clear();
     events_expect(5'b00000, "EVENTS cleared");
 
-    // either side of 2047.5 and of -2048.5, where round half to even decides, for I and for Q
+    // Either side of 2047.5, -2046.5, -2047.5 and -2048.5, where round half to even decides, for
+    // I and for Q. A rounded -2048 is clipped to -2047 and sets the flag.
     saturation_case(257, 16, 2047, 136, "I at 2047.47, rounded to 2047");
     saturation_case(257, 15, 2048, 128, "I at 2047.5, rounded to 2048");
+    saturation_case(-257, -47, -2046, -383, "I at -2046.5, rounded to -2046");
+    saturation_case(-257, -16, -2047, -136, "I at -2047.47, rounded to -2047");
+    saturation_case(-257, -15, -2048, -128, "I at -2047.5, rounded to -2048");
     saturation_case(-257, 17, -2048, 127, "I at -2048.5, rounded to -2048");
     saturation_case(-257, 18, -2049, 135, "I at -2048.53, rounded to -2049");
     saturation_case(-16, 257, -136, 2047, "Q at 2047.47, rounded to 2047");
     saturation_case(-15, 257, -128, 2048, "Q at 2047.5, rounded to 2048");
+    saturation_case(47, -257, 383, -2046, "Q at -2046.5, rounded to -2046");
+    saturation_case(16, -257, 136, -2047, "Q at -2047.47, rounded to -2047");
+    saturation_case(15, -257, 128, -2048, "Q at -2047.5, rounded to -2048");
     saturation_case(-17, -257, -127, -2048, "Q at -2048.5, rounded to -2048");
     saturation_case(-18, -257, -135, -2049, "Q at -2048.53, rounded to -2049");
 
@@ -2061,12 +2094,14 @@
     write_reg(ADDR_EVENTS, 32'h10);
     events_expect(5'b00000, "EVENTS after a clear of SATURATED");
 
-    // with shift 0 the pair sum itself: 2047 and -2048 set nothing, 2048 and -2049 do
+    // with shift 0 the pair sum itself: 2047 and -2047 set nothing, 2048, -2048 and -2049 do
     saturation_case(511, -4, 2048, 495, "shift 0, I at 2048");
+    saturation_case(-512, -1, -2047, -516, "shift 0, I at -2047");
     saturation_case(-512, 0, -2048, -512, "shift 0, I at -2048");
     saturation_case(-512, 1, -2049, -508, "shift 0, I at -2049");
     saturation_case(3, 511, -499, 2047, "shift 0, Q at 2047");
     saturation_case(4, 511, -495, 2048, "shift 0, Q at 2048");
+    saturation_case(1, -512, 516, -2047, "shift 0, Q at -2047");
     saturation_case(0, -512, 512, -2048, "shift 0, Q at -2048");
     saturation_case(-1, -512, 508, -2049, "shift 0, Q at -2049");
 
@@ -2095,6 +2130,42 @@
     samples(40);
     events_expect(5'b10000, "EVENTS after cfg_rst_n in traffic");
     status_expect(0, 0, 0, 1, "STATUS after cfg_rst_n");
+
+    // I and Q together. Both parts come from one 10-bit sample pair, so a scene reaches only a
+    // few pairs at the limits, and each group has a scene of its own.
+    events_clear();
+
+    // gain 4 at phase 0 gives cI = 8 and cQ = 0; shift 0
+    swap_in(4, 0, 0);
+    saturation_case(256, 256, 2048, 2048, "shift 0, I and Q at 2048");
+    saturation_case(-256, -256, -2048, -2048, "shift 0, I and Q at -2048");
+    saturation_case(-256, 256, -2048, 2048, "shift 0, I at -2048 and Q at 2048");
+    saturation_case(-257, -257, -2056, -2056, "shift 0, I and Q at -2056");
+    saturation_case(255, -255, 2040, -2040, "shift 0, I at 2040 and Q at -2040");
+
+    // gain 5 at angle 90 gives cI = 8 and cQ = 5; shift 0
+    swap_in(5, 90, 0);
+    saturation_case(299, 69, 2047, 2047, "shift 0, I and Q at 2047");
+    saturation_case(-299, -69, -2047, -2047, "shift 0, I and Q at -2047");
+    saturation_case(69, -299, 2047, -2047, "shift 0, I at 2047 and Q at -2047");
+    saturation_case(-69, 299, -2047, 2047, "shift 0, I at -2047 and Q at 2047");
+
+    // gain 68 at angle 7 gives cI = 135 and cQ = 6; shift 5
+    swap_in(68, 7, 5);
+    saturation_case(-506, -463, -2048, -2048, "I at -2047.88, Q at -2048.16, rounded to -2048");
+    saturation_case(506, 463, 2048, 2048, "I at 2047.88, Q at 2048.16, rounded to 2048");
+    saturation_case(463, -506, 2048, -2048, "I at 2048.16, Q at -2047.88, rounded to 2048 and -2048");
+
+    // gain 69 at angle 5 gives cI = 137 and cQ = 5; shift 5
+    swap_in(69, 5, 5);
+    saturation_case(-495, -460, -2047, -2047, "I at -2047.34, Q at -2046.72, rounded to -2047");
+    saturation_case(495, 460, 2047, 2047, "I at 2047.34, Q at 2046.72, rounded to 2047");
+
+    // gain 83 at angle 5 gives cI = 165 and cQ = 6; shift 5. One part is clipped from -2048 and
+    // the other lies on the limit, so the flag is set although both show the limit codes.
+    swap_in(83, 5, 5);
+    saturation_case(-411, -382, -2048, -2047, "I at -2047.59, Q at -2046.75, rounded to -2048 and -2047");
+    saturation_case(382, -411, 2047, -2048, "I at 2046.75, Q at -2047.59, rounded to 2047 and -2048");
     drain();
     $display("saturation: %0d outputs saturated high, %0d low", sb.model.saturated_high,
              sb.model.saturated_low);
diff -ru a/tb/scene_model.sv b/tb/scene_model.sv
--- a/tb/scene_model.sv
+++ b/tb/scene_model.sv
@@ -46,11 +46,12 @@
     return quotient;
   endfunction
 
+  // -2047 to 2047, so an exact -2048 is clipped too
   function automatic int saturate12(longint value);
     if (value > 2047)
       return 2047;
-    if (value < -2048)
-      return -2048;
+    if (value < -2047)
+      return -2047;
     return int'(value);
   endfunction
 
@@ -491,16 +492,16 @@
         start_load(0, active_table, r, r + 2, r, r + 2);
     endfunction
 
-    // rounded value before saturation; returns whether it saturates
+    // rounded value before saturation; returns whether it is clipped, an exact -2048 included
     function bit count_rounding(longint sum, int shift, output longint rounded);
       if (shift > 0 && (sum & ((longint'(1) <<< shift) - 1)) == (longint'(1) <<< (shift - 1)))
         output_ties++;
       rounded = round_half_even(sum, shift);
       if (rounded > 2047)
         saturated_high++;
-      if (rounded < -2048)
+      if (rounded < -2047)
         saturated_low++;
-      return rounded > 2047 || rounded < -2048;
+      return rounded > 2047 || rounded < -2047;
     endfunction
 
     // one period's sample, captured at edge e
diff -ru a/tb/scene_scoreboard.sv b/tb/scene_scoreboard.sv
--- a/tb/scene_scoreboard.sv
+++ b/tb/scene_scoreboard.sv
@@ -55,6 +55,10 @@
     longint     last_word_edge;
     longint     saturated_edges [$];
 
+    // last valid sample on the port, with its edge
+    bit [23:0]  last_output;
+    longint     last_output_edge;
+
     // EVENTS reads whose SATURATED was defined, by the value expected
     longint saturated_reads [2];
 
@@ -73,6 +77,7 @@
       outputs_checked = 0;
       output_errors  = 0;
       last_word_edge = -1;
+      last_output_edge = -1;
       saturated_reads = '{0, 0};
       foreach (clear_cycle[f]) begin
         clear_cycle[f] = -1000;
@@ -146,6 +151,8 @@
           saturated_edges.push_back(c);
         if (out_data != 0)
           nonzero_edges.push_back(c);
+        last_output      = out_data;
+        last_output_edge = c;
       end
       outputs_checked++;
       if (out_valid !== word.valid || out_user !== word.user ||
