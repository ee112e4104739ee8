diff -ruN a/tb/scene_convolver_tb.sv b/tb/scene_convolver_tb.sv
--- a/tb/scene_convolver_tb.sv	2026-12-23 17:08:04.000000000 +0000
+++ b/tb/scene_convolver_tb.sv	2026-12-23 17:28:30.077925971 +0000
@@ -415,12 +415,18 @@
     read_expect(ADDR_STATUS, {28'd0, ready, valid, committed, active}, 32'hFFFF_FFFF, what);
   endtask
 
-  task automatic events_expect(logic [3:0] flags, string what);
-    read_expect(ADDR_EVENTS, {28'd0, flags}, 32'hFFFF_FFFF, what);
+  task automatic events_expect(logic [4:0] flags, string what);
+    read_expect(ADDR_EVENTS, {27'd0, flags}, 32'hFFFF_FFFF, what);
+  endtask
+
+  // Bits 3:0 exactly. Whether a random scene saturates depends on the seed, so SATURATED is
+  // left to the scoreboard, which checks it against the model on every read.
+  task automatic events_expect_scene(logic [3:0] flags, string what);
+    read_expect(ADDR_EVENTS, {28'd0, flags}, 32'hFFFF_FFEF, what);
   endtask
 
   task automatic events_clear();
-    write_reg(ADDR_EVENTS, 32'hF);
+    write_reg(ADDR_EVENTS, 32'h1F);
     expect_resp(OKAY, "EVENTS clear");
   endtask
 
@@ -460,7 +466,7 @@
     $display("FIGURE workload_end_ns %0d", longint'($realtime));
     drain();
     status_expect(1, 0, 1, 1, "STATUS after the first swap");
-    events_expect(4'b1000, "EVENTS after a clean stream");
+    events_expect_scene(4'b1000, "EVENTS after a clean stream");
     if (sb.output_edges.size() < first_output + 1001)
       sb.error("fewer than 1001 outputs in the workload");
     else
@@ -607,42 +613,42 @@
     load_scene();
 
     // first transfer after reset carries TUSER; the idle input has started no period
-    events_expect(4'b1000, "EVENTS before the first transfer");
+    events_expect(5'b01000, "EVENTS before the first transfer");
     read_expect(ADDR_CORE_STATUS, 32'd4, 32'hFFFF_FFFF, "CORE_STATUS loaded, not streaming");
     plan("VIVIVIVIVIVIVIVIVIVI", 0);
     run_plan();
     u_stream.mode = STREAM_FULL;
     samples(20);
-    events_expect(4'b1000, "EVENTS after a clean start");
+    events_expect_scene(4'b1000, "EVENTS after a clean start");
 
     // odd gap: transfers at 0, 2, 4, then 7, 9, 11
     plan("VIVIVIIVIVIVIVIVI");
     run_plan();
     samples(10);
-    events_expect(4'b1011, "EVENTS after an odd gap");
+    events_expect_scene(4'b1011, "EVENTS after an odd gap");
     events_clear();
 
     // back-to-back pair: 0, 2, 4, 5, 7
     plan("VIVIVVIVIVIVIVI");
     run_plan();
     samples(10);
-    events_expect(4'b0010, "EVENTS after a back-to-back pair");
+    events_expect_scene(4'b0010, "EVENTS after a back-to-back pair");
     events_clear();
 
     // transfers in the second and third cycle of one period
     plan("VVVVIVIVIVIVI");
     run_plan();
     samples(10);
-    events_expect(4'b0010, "EVENTS after a third-cycle transfer");
+    events_expect_scene(4'b0010, "EVENTS after a third-cycle transfer");
     events_clear();
 
     // underrun of several periods
     plan("VIVIIIIIIIIIIIVIVIVI");
     run_plan();
     samples(10);
-    events_expect(4'b0001, "EVENTS after an underrun");
+    events_expect_scene(4'b0001, "EVENTS after an underrun");
     events_clear();
-    events_expect(4'b0000, "EVENTS cleared");
+    events_expect_scene(4'b0000, "EVENTS cleared");
 
     // chirp start on a dropped transfer: its mark goes to the next accepted sample, which swaps
     short_scene(4);
@@ -676,7 +682,7 @@
     join
     u_stream.mode = STREAM_IDLE;
     wait_cycles(8);
-    events_expect(4'b1000, "EVENTS after transfers during rst_n");
+    events_expect(5'b01000, "EVENTS after transfers during rst_n");
     read_expect(ADDR_CORE_STATUS, 32'd0, 32'h0000_0001, "CORE_STATUS not streaming after rst_n");
     wait_loaded();
     u_stream.mode = STREAM_FULL;
@@ -894,7 +900,7 @@
     wait_cycles(6);
     chirp();
     samples(10);
-    events_expect(4'b0100, "EVENTS after a chirp start during a load");
+    events_expect_scene(4'b0100, "EVENTS after a chirp start during a load");
     status_expect(0, 1, 1, 1, "STATUS after a missed swap");
     wait_loaded();
     chirp();
@@ -905,7 +911,7 @@
     // chirp start with nothing committed
     chirp();
     samples(20);
-    events_expect(4'b0000, "EVENTS after a chirp start with nothing committed");
+    events_expect_scene(4'b0000, "EVENTS after a chirp start with nothing committed");
     status_expect(1, 0, 1, 1, "STATUS after a chirp start with nothing committed");
 
     // chirp starts at every edge across the end of a load, from the earliest edge at which it
@@ -992,14 +998,16 @@
       plan("VIVIVIIVIVIVIVIVI");
       run_plan();
       samples(10);
-      read_expect(ADDR_EVENTS, 32'b0011, '1, "EVENTS after an odd gap");
+      read_expect(ADDR_EVENTS, 32'b0011, 32'hFFFF_FFEF, "EVENTS after an odd gap");
       read_expect(ADDR_CORE_STATUS, 32'b101, '1, "CORE_STATUS loaded");
 
+      // SATURATED may rise between the reads, and the scoreboard checks it on each
       foreach (registers[r]) begin
         read_reg(registers[r]);
         shown[r] = last_data;
         for (int read_offset = 1; read_offset < 4; read_offset++)
-          read_expect(registers[r] + 12'(read_offset), shown[r], '1,
+          read_expect(registers[r] + 12'(read_offset), shown[r],
+                      registers[r] == ADDR_EVENTS ? 32'hFFFF_FFEF : 32'hFFFF_FFFF,
                       $sformatf("read at offset %0d", read_offset));
       end
 
@@ -1016,10 +1024,10 @@
 
       write_reg(ADDR_EVENTS + 12'(offset), 32'h1);
       expect_resp(OKAY, $sformatf("EVENTS clear at offset %0d", offset));
-      read_expect(ADDR_EVENTS, 32'b0010, '1,
+      read_expect(ADDR_EVENTS, 32'b0010, 32'hFFFF_FFEF,
                   $sformatf("EVENTS after clearing UNDERRUN at offset %0d", offset));
       write_reg(ADDR_EVENTS + 12'(offset), 32'h2);
-      read_expect(ADDR_EVENTS, 32'b0000, '1,
+      read_expect(ADDR_EVENTS, 32'b0000, 32'hFFFF_FFEF,
                   $sformatf("EVENTS after clearing PHASE_ERROR at offset %0d", offset));
 
       chirp();
@@ -1194,13 +1202,13 @@
   // cfg_rst_n alone at its minimum length keeps every EVENTS flag
   task automatic cfg_reset_keeps_events();
     events_clear();
-    events_expect(4'b0000, "EVENTS before the flags are raised");
+    events_expect_scene(4'b0000, "EVENTS before the flags are raised");
 
     // CORE_RESET from rst_n, then the reloaded active scene applied
     chirp_hold_until = cycle + 100;
     core_reset(4);
     wait_cycles(8);
-    events_expect(4'b1000, "EVENTS after rst_n");
+    events_expect(5'b01000, "EVENTS after rst_n");
     wait_loaded();
     chirp_hold_until = 0;
     chirp();
@@ -1210,7 +1218,7 @@
     plan("VIVIVIIVIVIVIVIVI");
     run_plan();
     samples(10);
-    events_expect(4'b1011, "EVENTS after an odd gap");
+    events_expect_scene(4'b1011, "EVENTS after an odd gap");
 
     // MISSED_SWAP from a chirp start during a load
     random_scene(20, 15, 5);
@@ -1219,16 +1227,16 @@
     wait_cycles(8);
     chirp();
     samples(10);
-    events_expect(4'b1111, "EVENTS with every flag set");
+    events_expect_scene(4'b1111, "EVENTS with every flag set");
     wait_loaded();
 
     cfg_reset(2);
     wait_cycles(20);
-    events_expect(4'b1111, "EVENTS after cfg_rst_n alone");
+    events_expect_scene(4'b1111, "EVENTS after cfg_rst_n alone");
 
     // the stream has run clean since, so a clear leaves nothing
     events_clear();
-    events_expect(4'b0000, "EVENTS cleared after cfg_rst_n");
+    events_expect_scene(4'b0000, "EVENTS cleared after cfg_rst_n");
     status_expect(0, 0, 0, 1, "STATUS after cfg_rst_n");
   endtask
 
@@ -1254,7 +1262,7 @@
     write_reg(ADDR_STATUS, 32'hFFFF_FFFF);
     status_expect(0, 0, 0, 1, "STATUS after a write");
     read_expect(ADDR_COMMIT, 0, '1, "COMMIT");
-    events_expect(4'b1000, "EVENTS after reset");
+    events_expect(5'b01000, "EVENTS after reset");
     read_expect(ADDR_CORE_STATUS, 0, '1, "CORE_STATUS");
     write_reg(ADDR_CORE_STATUS, 32'hFFFF_FFFF);
     read_expect(ADDR_CORE_STATUS, 0, '1, "CORE_STATUS after a write");
@@ -1348,7 +1356,7 @@
     samples(4);
     wait_cycles(10);
     events_clear();
-    events_expect(4'b0000, "EVENTS after the underruns");
+    events_expect_scene(4'b0000, "EVENTS after the underruns");
 
     // a single PHASE_ERROR at each offset from a clear
     for (int k = 0; k < 12; k++) begin
@@ -1367,7 +1375,7 @@
     // write to a read-only field of COMMIT
     write_reg(ADDR_COMMIT, 32'hFFFF_FFFE);
     read_expect(ADDR_COMMIT, 0, '1, "COMMIT after writing ones above bit 0");
-    events_expect(4'b0000, "EVENTS at the end");
+    events_expect_scene(4'b0000, "EVENTS at the end");
 
     address_offsets();
     core_status_times();
@@ -1387,7 +1395,7 @@
     u_stream.chirp_rate = 20;
     samples(300);
     u_stream.chirp_rate = 0;
-    events_expect(4'b1000, "EVENTS with nothing committed");
+    events_expect(5'b01000, "EVENTS with nothing committed");
     status_expect(0, 0, 0, 1, "STATUS with nothing committed");
 
     // delay 200 applied on the first sample after a reset: words from before it never appear
@@ -1401,7 +1409,7 @@
     wait_cycles(4);
     core_reset(8);
     read_expect(ADDR_STATUS, 32'b1010, '1, "STATUS after rst_n with a commit");
-    events_expect(4'b1000, "EVENTS after rst_n");
+    events_expect(5'b01000, "EVENTS after rst_n");
     wait_loaded();
     u_stream.mode = STREAM_FULL;
     u_stream.request_chirp();
@@ -1430,7 +1438,7 @@
     join
     wait_cycles(8);
     status_expect(1, 0, 1, 1, "STATUS after rst_n");
-    events_expect(4'b1000, "EVENTS after rst_n in traffic");
+    events_expect(5'b01000, "EVENTS after rst_n in traffic");
     chirp_hold_until = 0;
     wait_loaded();
     chirp();
@@ -1532,7 +1540,7 @@
     status_expect(0, 0, 0, 1, "STATUS after chirp starts with the apply cancelled");
     read_reg(ADDR_EVENTS);
     events_clear();
-    events_expect(4'b0000, "EVENTS: no missed swap without a load");
+    events_expect_scene(4'b0000, "EVENTS: no missed swap without a load");
     wait_cycles(120);
 
     // a new commit, a chirp start during its load, then the apply
@@ -1542,7 +1550,7 @@
     wait_cycles(8);
     chirp();
     wait_cycles(10);
-    events_expect(4'b0100, "EVENTS after a chirp start during the new load");
+    events_expect_scene(4'b0100, "EVENTS after a chirp start during the new load");
     wait_loaded();
     chirp();
     samples(40);
@@ -1570,7 +1578,7 @@
 
     bring_up(4, 2);
     status_expect(0, 0, 0, 1, "STATUS after minimum resets");
-    events_expect(4'b1000, "EVENTS after minimum resets");
+    events_expect(5'b01000, "EVENTS after minimum resets");
     random_scene(20, 15, 6);
     load_scene();
     u_stream.mode = STREAM_FULL;
@@ -1696,7 +1704,7 @@
       else if (action < 70)
         read_reg(12'(4 * $urandom_range(4)));
       else if (action < 75)
-        write_reg(ADDR_EVENTS, $urandom_range(15));
+        write_reg(ADDR_EVENTS, $urandom_range(31));
       else if (action < 78)
         read_reg(12'(4 * $urandom_range(511, 5)));
       else if (action < 80)
@@ -1716,8 +1724,380 @@
     drain();
     $display("random: %0d outputs, %0d applies, %0d swaps, %0d missed swaps", sb.outputs_seen,
              sb.model.applies, sb.model.swaps, sb.model.missed);
+    $display("random: %0d EVENTS reads expected SATURATED set, %0d clear", sb.saturated_reads[1],
+             sb.saturated_reads[0]);
     if (sb.model.swaps < 3)
       sb.error("random run made fewer than three swaps");
+    if (sb.saturated_reads[0] == 0 || sb.saturated_reads[1] == 0)
+      sb.error("random run did not read SATURATED both set and clear");
+  endtask
+
+  // ------------------------------------------------------------------------------------------
+  // SATURATED, release 1.1
+
+  // One scatterer (tile 0, scatterer 0) at delay 0, fraction 0, tap 0 and a fixed phase. A
+  // constant sample (I, Q) then gives the pair sum (cI I - cQ Q, cI Q + cQ I).
+  function automatic void single_scatterer_scene(int gain, int angle, int shift);
+    for (int w = 0; w < 56; w++)
+      scene[w] = {$urandom, $urandom};
+    for (int t = 0; t < TILES; t++) begin
+      for (int s = 0; s < SCATTERERS; s++)
+        set_record(t, s, 0, 0, 0, 0);
+      set_feeder(t, 0, 0);
+    end
+    set_record(0, 0, 0, angle << 6, gain, 0);
+    scene[54] = shift_word(shift);
+  endfunction
+
+  // One sample through the output stage. The model must land on the planned values after the
+  // shift and rounding, and EVENTS must show SATURATED exactly when one of them is out of range,
+  // beside the other flags given. A set SATURATED is cleared again.
+  task automatic saturation_case(int in_i, int in_q, longint rounded_i, longint rounded_q,
+                                 string what, logic [3:0] others = 4'b0000);
+    bit     saturates;
+    longint captured;
+    saturates = rounded_i > 2047 || rounded_i < -2048 || rounded_q > 2047 || rounded_q < -2048;
+    u_stream.push_sample({10'(in_q), 10'(in_i)}, 0, 1);
+    while (u_stream.sample_plan.size() > 0)
+      @(posedge clk);
+    captured = u_stream.marked_edge;
+    wait_until(captured + LATENCY + 1);
+    if (sb.last_word_edge != captured + LATENCY || sb.last_word.rounded_i != rounded_i ||
+        sb.last_word.rounded_q != rounded_q || sb.last_word.saturated != saturates)
+      sb.error($sformatf("%s: sample (%0d, %0d) gives (%0d, %0d) at edge %0d, planned (%0d, %0d) at edge %0d",
+                         what, in_i, in_q, sb.last_word.rounded_i, sb.last_word.rounded_q,
+                         sb.last_word_edge, rounded_i, rounded_q, captured + LATENCY));
+    wait_cycles(4);
+    events_expect({saturates, others}, $sformatf("EVENTS after %s", what));
+    if (saturates) begin
+      write_reg(ADDR_EVENTS, 32'h10);
+      expect_resp(OKAY, "SATURATED clear");
+      events_expect({1'b0, others}, $sformatf("EVENTS after %s and its clear", what));
+    end
+  endtask
+
+  // a period of three cycles on zero samples, which sets PHASE_ERROR
+  task automatic zero_stretch();
+    u_stream.push_cycle(1, '0, 0);
+    u_stream.push_cycle(1, '0, 0);
+    run_plan();
+    wait_cycles(3);
+  endtask
+
+  // One saturating sample, placed so that SATURATED is set offset edges after the acceptance of
+  // an access started as soon as this returns. The port accepts an access six edges after the
+  // cfg_clk edge at which it is started, and the caller checks against the edges it reports.
+  task automatic plan_saturation(int offset, output longint flag_edge);
+    longint capture;
+    forever begin
+      @(posedge cfg_clk);
+      capture = cycle + 4 + (offset % 2 != 0);
+      if (period_start_at(capture))
+        break;
+      zero_stretch();
+    end
+    u_stream.edge_sample = {10'd0, 10'd511};
+    u_stream.sample_edge = capture;
+    flag_edge = capture + LATENCY + 1;
+    wait_until(flag_edge - offset - 6);
+  endtask
+
+  // the planned sample was captured, and left the port saturated on the edge before the flag edge
+  task automatic check_placed(longint flag_edge);
+    if (u_stream.last_sample_edge != flag_edge - LATENCY - 1)
+      sb.error($sformatf("saturating sample not placed at edge %0d", flag_edge - LATENCY - 1));
+    u_stream.sample_edge = -1;
+    wait_until(flag_edge);
+    if (!sb.saturated_at(flag_edge - 1))
+      sb.error($sformatf("no saturated output at edge %0d", flag_edge - 1));
+  endtask
+
+  // EVENTS reads against one saturated sample, from well before to well after its flag edge F.
+  // The read data comes from a register, so a read answered at or before F cannot show the flag,
+  // and one accepted after F must. Where the port answers on the accepting edge, a read answered
+  // at F and one at F + 1 pin the edge.
+  task automatic saturation_read_sweep();
+    int          resp;
+    longint      hs;
+    longint      rc;
+    longint      flag_edge;
+    logic [31:0] data;
+    bit          shown [int];
+    int          first_shown;
+    bit          before_seen;
+    bit          after_seen;
+
+    before_seen = 0;
+    after_seen  = 0;
+    for (int offset = -6; offset <= 6; offset++) begin
+      events_clear();
+      plan_saturation(offset, flag_edge);
+      u_axil.read(ADDR_EVENTS, data, resp, hs, rc);
+      sb.check_read(ADDR_EVENTS, data, resp, hs, rc);
+      check_placed(flag_edge);
+      if (resp != OKAY)
+        sb.error($sformatf("EVENTS read accepted at edge %0d: response %0d", hs, resp));
+      else if (rc <= flag_edge && data[4])
+        sb.error($sformatf("EVENTS read accepted at edge %0d, answered at %0d, shows SATURATED of edge %0d",
+                           hs, rc, flag_edge));
+      else if (hs > flag_edge && !data[4])
+        sb.error($sformatf("EVENTS read accepted at edge %0d misses SATURATED of edge %0d", hs,
+                           flag_edge));
+      shown[int'(hs - flag_edge)] = data[4];
+      if (rc == flag_edge)
+        before_seen = 1;
+      if (hs == flag_edge + 1)
+        after_seen = 1;
+      $display("saturation: read accepted %0d and answered %0d edges after the flag edge: SATURATED %0b",
+               hs - flag_edge, rc - flag_edge, data[4]);
+      wait_cycles(8);
+    end
+    if (before_seen && after_seen)
+      $display("saturation: the flag edge is pinned at the port");
+    else
+      $display("saturation: the port only bounds the flag edge");
+
+    // one sampling edge: every later read shows the flag, every earlier one does not
+    first_shown = 1000;
+    foreach (shown[k])
+      if (shown[k] && k < first_shown)
+        first_shown = k;
+    foreach (shown[k])
+      if (shown[k] != (k >= first_shown))
+        sb.error($sformatf("EVENTS reads show SATURATED out of order around %0d edges after the flag edge", k));
+  endtask
+
+  // A SATURATED clear against one saturated sample whose flag edge F moves from before the
+  // clear's acceptance to after its response. Before acceptance the clear wins, after the
+  // response the event does, and between them the flag is kept from one edge on.
+  task automatic saturation_clear_sweep();
+    int     resp;
+    longint hs;
+    longint rc;
+    longint flag_edge;
+    bit     kept [int];
+    int     first_kept;
+
+    for (int offset = -4; offset <= 8; offset++) begin
+      events_clear();
+      plan_saturation(offset, flag_edge);
+      u_axil.write(ADDR_EVENTS, 32'h10, 4'hF, resp, hs, rc);
+      sb.check_write(ADDR_EVENTS, 32'h10, 4'hF, resp, hs, rc);
+      check_placed(flag_edge);
+      wait_cycles(12);
+      read_reg(ADDR_EVENTS);
+      if (resp != OKAY || last_resp != OKAY)
+        sb.error($sformatf("SATURATED clear accepted at edge %0d: responses %0d and %0d", hs, resp,
+                           last_resp));
+      else if (flag_edge < hs && last_data[4])
+        sb.error($sformatf("SATURATED of edge %0d survived a clear accepted at edge %0d", flag_edge,
+                           hs));
+      else if (flag_edge > rc && !last_data[4])
+        sb.error($sformatf("SATURATED of edge %0d lost to a clear answered at edge %0d", flag_edge, rc));
+      kept[int'(flag_edge - hs)] = last_data[4];
+      $display("saturation: flag edge %0d edges after the clear's acceptance, %0d after its response: SATURATED %0b",
+               flag_edge - hs, flag_edge - rc, last_data[4]);
+    end
+
+    first_kept = 1000;
+    foreach (kept[k])
+      if (kept[k] && k < first_kept)
+        first_kept = k;
+    foreach (kept[k])
+      if (kept[k] != (k >= first_kept))
+        sb.error($sformatf("SATURATED kept out of order around %0d edges after the clear's acceptance", k));
+  endtask
+
+  // rst_n in saturating traffic, with an EVENTS read presented at the first drive point of the
+  // control port at or after the release
+  task automatic saturation_core_reset(int cycles);
+    int          resp;
+    longint      hs;
+    longint      rc;
+    logic [31:0] data;
+    longint      start;
+
+    events_clear();
+    for (int k = 0; k < 60; k++)
+      u_stream.push_sample({10'd0, 10'd511}, 0);
+    samples(30);
+    events_expect(5'b10000, "EVENTS in saturating traffic");
+    fork
+      core_reset(cycles);
+      begin
+        @(negedge rst_n);
+        start = cycle;
+        wait_until(start + cycles - 1);
+        u_axil.step();
+        u_axil.read(ADDR_EVENTS, data, resp, hs, rc);
+        sb.check_read(ADDR_EVENTS, data, resp, hs, rc);
+      end
+    join
+    $display("saturation: rst_n released after edge %0d, first EVENTS read accepted at edge %0d: response %0d, data 0x%08h",
+             start + cycles, hs, resp, data);
+    if (hs <= start + cycles || resp != OKAY || data != 32'h08)
+      sb.error($sformatf("first EVENTS read after rst_n in saturating traffic: accepted at edge %0d, response %0d, data 0x%08h, expected OKAY and 0x00000008",
+                         hs, resp, data));
+    events_expect(5'b01000, "EVENTS after rst_n in saturating traffic");
+    wait_cycles(2 * LATENCY);
+    events_expect(5'b01000, "EVENTS once the samples in flight at rst_n would have left");
+    u_stream.sample_plan.delete();
+  endtask
+
+  task automatic test_saturation();
+    int          resp;
+    longint      hs;
+    longint      rc;
+    logic [31:0] data;
+    longint      saturations;
+    logic [4:0]  flags;
+    longint      release_edge;
+
+    bring_up(12, 4);
+    events_expect(5'b01000, "EVENTS after reset");
+
+    // gain 128 at phase 0 gives cI = 255 and cQ = 1; shift 5
+    single_scatterer_scene(128, 0, 5);
+    load_scene();
+    u_stream.zero_fill = 1;
+    u_stream.mode = STREAM_FULL;
+    u_stream.request_chirp();
+    samples(30);
+    events_expect(5'b01000, "EVENTS with zero samples");
+    events_clear();
+    events_expect(5'b00000, "EVENTS cleared");
+
+    // either side of 2047.5 and of -2048.5, where round half to even decides, for I and for Q
+    saturation_case(257, 16, 2047, 136, "I at 2047.47, rounded to 2047");
+    saturation_case(257, 15, 2048, 128, "I at 2047.5, rounded to 2048");
+    saturation_case(-257, 17, -2048, 127, "I at -2048.5, rounded to -2048");
+    saturation_case(-257, 18, -2049, 135, "I at -2048.53, rounded to -2049");
+    saturation_case(-16, 257, -136, 2047, "Q at 2047.47, rounded to 2047");
+    saturation_case(-15, 257, -128, 2048, "Q at 2047.5, rounded to 2048");
+    saturation_case(-17, -257, -127, -2048, "Q at -2048.5, rounded to -2048");
+    saturation_case(-18, -257, -135, -2049, "Q at -2048.53, rounded to -2049");
+
+    // far out of range, one part or both
+    saturation_case(511, 0, 4072, 16, "I high");
+    saturation_case(-512, 0, -4080, -16, "I low");
+    saturation_case(0, 511, -16, 4072, "Q high");
+    saturation_case(0, -512, 16, -4080, "Q low");
+    saturation_case(511, -512, 4088, -4064, "I high and Q low");
+
+    // held through clean samples
+    u_stream.push_sample({10'd0, 10'd511}, 0);
+    samples(10);
+    saturations = sb.model.saturated_high + sb.model.saturated_low;
+    u_stream.zero_fill = 0;
+    u_stream.amplitude = 100;
+    for (int k = 0; k < 4; k++) begin
+      samples(50);
+      events_expect(5'b10000, "SATURATED through clean samples");
+    end
+    if (sb.model.saturated_high + sb.model.saturated_low != saturations)
+      sb.error("the clean samples saturated");
+    u_stream.zero_fill = 1;
+    u_stream.amplitude = 511;
+    samples(10);
+
+    // the edge of the flag as far as the port shows it, then clears against it
+    saturation_read_sweep();
+    saturation_clear_sweep();
+
+    // rst_n clears it, released on either phase of cfg_clk
+    saturation_core_reset(8);
+    wait_loaded();
+    chirp();
+    saturation_core_reset(9);
+
+    // every other flag set beside it: UNDERRUN, PHASE_ERROR, MISSED_SWAP and CORE_RESET. The
+    // missed swap is of the shift 0 scene below.
+    wait_loaded();
+    chirp();
+    saturation_case(0, 511, -16, 4072, "Q high with CORE_RESET set", 4'b1000);
+    u_stream.push_sample({10'd0, 10'd511}, 0);
+    samples(4);
+    u_stream.push_cycle(1, '0, 0);
+    for (int k = 0; k < 5; k++)
+      u_stream.push_cycle(0, '0, 0);
+    run_plan();
+    zero_stretch();
+
+    // gain 2 at angle 20 gives cI = 4 and cQ = 1; shift 0
+    single_scatterer_scene(2, 20, 0);
+    write_scene();
+    commit();
+    wait_cycles(6);
+    chirp();
+    samples(10);
+    events_expect(5'b11111, "EVENTS with every flag set");
+
+    // writing 0, a strobe low, and clears of the other flags leave SATURATED
+    write_reg(ADDR_EVENTS, 32'h0);
+    events_expect(5'b11111, "EVENTS after writing 0");
+    write_reg(ADDR_EVENTS, 32'h10, 4'b1110);
+    events_expect(5'b11111, "EVENTS after a SATURATED clear with its strobe low");
+    write_reg(ADDR_EVENTS, 32'hFFFF_FFE0);
+    events_expect(5'b11111, "EVENTS after writing ones above bit 4");
+
+    // a SATURATED clear leaves the others
+    write_reg(ADDR_EVENTS, 32'h10);
+    events_expect(5'b01111, "EVENTS after a SATURATED clear");
+    wait_loaded();
+    chirp();
+    samples(10);
+    saturation_case(511, -3, 2047, 499, "shift 0, I at 2047", 4'b1111);
+    u_stream.push_sample({10'(-4), 10'd511}, 0);
+    samples(10);
+    events_expect(5'b11111, "EVENTS with every flag set again");
+    flags = 5'b11111;
+    for (int f = 0; f < 4; f++) begin
+      write_reg(ADDR_EVENTS, 32'(1 << f));
+      flags[f] = 0;
+      events_expect(flags, $sformatf("EVENTS after a clear of bit %0d", f));
+    end
+    write_reg(ADDR_EVENTS, 32'h0F);
+    events_expect(5'b10000, "EVENTS after a clear of bits 3:0");
+    write_reg(ADDR_EVENTS, 32'h10);
+    events_expect(5'b00000, "EVENTS after a clear of SATURATED");
+
+    // with shift 0 the pair sum itself: 2047 and -2048 set nothing, 2048 and -2049 do
+    saturation_case(511, -4, 2048, 495, "shift 0, I at 2048");
+    saturation_case(-512, 0, -2048, -512, "shift 0, I at -2048");
+    saturation_case(-512, 1, -2049, -508, "shift 0, I at -2049");
+    saturation_case(3, 511, -499, 2047, "shift 0, Q at 2047");
+    saturation_case(4, 511, -495, 2048, "shift 0, Q at 2048");
+    saturation_case(0, -512, 512, -2048, "shift 0, Q at -2048");
+    saturation_case(-1, -512, 508, -2049, "shift 0, Q at -2049");
+
+    // cfg_rst_n after a saturated sample and clean traffic: the flag stays, and a read waiting
+    // through the reset is accepted in its first cycle after and shows it
+    u_stream.push_sample({10'(-4), 10'd511}, 0);
+    samples(40);
+    events_expect(5'b10000, "EVENTS before cfg_rst_n");
+    fork
+      cfg_reset(2);
+      begin
+        @(posedge cfg_clk);
+        release_edge = cycle + 4;
+        #(quarter);
+        u_axil.hold_in_reset = 1;
+        u_axil.read(ADDR_EVENTS, data, resp, hs, rc);
+        u_axil.hold_in_reset = 0;
+        sb.check_read(ADDR_EVENTS, data, resp, hs, rc);
+      end
+    join
+    $display("saturation: cfg_rst_n released after edge %0d, EVENTS read waiting through it accepted at edge %0d: response %0d, data 0x%08h",
+             release_edge, hs, resp, data);
+    if (resp != OKAY || data != 32'h10)
+      sb.error($sformatf("EVENTS read waiting through cfg_rst_n: response %0d, data 0x%08h, expected OKAY and 0x00000010",
+                         resp, data));
+    samples(40);
+    events_expect(5'b10000, "EVENTS after cfg_rst_n in traffic");
+    status_expect(0, 0, 0, 1, "STATUS after cfg_rst_n");
+    drain();
+    $display("saturation: %0d outputs saturated high, %0d low", sb.model.saturated_high,
+             sb.model.saturated_low);
   endtask
 
   // ------------------------------------------------------------------------------------------
@@ -1753,6 +2133,7 @@
       "core_reset":  test_core_reset();
       "cfg_reset":   test_cfg_reset();
       "reset_sweep": test_reset_sweep();
+      "saturation":  test_saturation();
       "random": begin
         cycle_limit = 80000;
         test_random(60000);
diff -ruN a/tb/scene_model.sv b/tb/scene_model.sv
--- a/tb/scene_model.sv	2026-12-23 17:08:04.000000000 +0000
+++ b/tb/scene_model.sv	2026-12-23 17:22:17.201402908 +0000
@@ -17,6 +17,8 @@
   localparam int PHASE_ERROR = 1;
   localparam int MISSED_SWAP = 2;
   localparam int CORE_RESET  = 3;
+  localparam int SATURATED   = 4;
+  localparam int FLAGS       = 5;
 
   // quarter-wave table
   function automatic int quarter_wave(int j);
@@ -116,6 +118,9 @@
     int i;
     int q;
     longint sample;
+    longint rounded_i;
+    longint rounded_q;
+    bit saturated;
   } output_word;
 
   typedef struct {
@@ -175,7 +180,7 @@
     longint chirp_edges [$];
 
     // events seen by the core, by clk edge
-    longint event_cycles [4][$];
+    longint event_cycles [FLAGS][$];
 
     // stimulus that leaves the outcome open
     int    ambiguous;
@@ -471,6 +476,7 @@
       event_cycles[UNDERRUN].delete();
       event_cycles[PHASE_ERROR].delete();
       event_cycles[MISSED_SWAP].delete();
+      event_cycles[SATURATED].delete();
       event_cycles[CORE_RESET].push_back(c);
     endfunction
 
@@ -485,8 +491,8 @@
         start_load(0, active_table, r, r + 2, r, r + 2);
     endfunction
 
-    function void count_rounding(longint sum, int shift);
-      longint rounded;
+    // rounded value before saturation; returns whether it saturates
+    function bit count_rounding(longint sum, int shift, output longint rounded);
       if (shift > 0 && (sum & ((longint'(1) <<< shift) - 1)) == (longint'(1) <<< (shift - 1)))
         output_ties++;
       rounded = round_half_even(sum, shift);
@@ -494,6 +500,7 @@
         saturated_high++;
       if (rounded < -2048)
         saturated_low++;
+      return rounded > 2047 || rounded < -2048;
     endfunction
 
     // one period's sample, captured at edge e
@@ -502,6 +509,8 @@
       longint sum_q;
       output_word word;
       longint m;
+      bit saturated_i;
+      bit saturated_q;
 
       if (chirp)
         chirp_decision(e);
@@ -593,14 +602,19 @@
         end
       end
 
-      count_rounding(sum_i, active.shift);
-      count_rounding(sum_q, active.shift);
+      saturated_i    = count_rounding(sum_i, active.shift, word.rounded_i);
+      saturated_q    = count_rounding(sum_q, active.shift, word.rounded_q);
+      word.saturated = saturated_i || saturated_q;
       word.valid  = 1;
       word.user   = chirp;
-      word.i      = saturate12(round_half_even(sum_i, active.shift));
-      word.q      = saturate12(round_half_even(sum_q, active.shift));
+      word.i      = saturate12(word.rounded_i);
+      word.q      = saturate12(word.rounded_q);
       word.sample = m;
       expected[e + LATENCY] = word;
+
+      // SATURATED is set on the edge after the output register takes the sample
+      if (word.saturated)
+        event_cycles[SATURATED].push_back(e + LATENCY + 1);
       sample_count++;
     endfunction
 
@@ -672,6 +686,9 @@
       word.i      = 0;
       word.q      = 0;
       word.sample = -1;
+      word.rounded_i = 0;
+      word.rounded_q = 0;
+      word.saturated = 0;
       if (expected.exists(c)) begin
         word = expected[c];
         expected.delete(c);
diff -ruN a/tb/scene_scoreboard.sv b/tb/scene_scoreboard.sv
--- a/tb/scene_scoreboard.sv	2026-12-23 17:08:04.000000000 +0000
+++ b/tb/scene_scoreboard.sv	2026-12-23 17:22:17.201572085 +0000
@@ -40,8 +40,8 @@
     longint cfg_resets [$];
 
     // EVENTS clears by the host
-    longint clear_cycle [4];
-    longint open_until  [4];
+    longint clear_cycle [FLAGS];
+    longint open_until  [FLAGS];
 
     // outputs seen
     longint outputs_seen;
@@ -50,6 +50,14 @@
     longint outputs_checked;
     longint output_errors;
 
+    // last valid word the model gave, with its edge, and the edges of saturated outputs
+    output_word last_word;
+    longint     last_word_edge;
+    longint     saturated_edges [$];
+
+    // EVENTS reads whose SATURATED was defined, by the value expected
+    longint saturated_reads [2];
+
     function new();
       model          = new();
       errors         = 0;
@@ -64,6 +72,8 @@
       outputs_seen   = 0;
       outputs_checked = 0;
       output_errors  = 0;
+      last_word_edge = -1;
+      saturated_reads = '{0, 0};
       foreach (clear_cycle[f]) begin
         clear_cycle[f] = -1000;
         open_until[f]  = -2000;
@@ -78,6 +88,13 @@
         $display("ERROR: further errors not shown");
     endfunction
 
+    function bit saturated_at(longint c);
+      for (int k = saturated_edges.size() - 1; k >= 0 && saturated_edges[k] >= c; k--)
+        if (saturated_edges[k] == c)
+          return 1;
+      return 0;
+    endfunction
+
     function bit near(longint changes [$], longint from, longint to);
       foreach (changes[k])
         if (changes[k] >= from && changes[k] <= to)
@@ -104,8 +121,9 @@
       if (rst_now != rst_value)
         rst_changes.push_back(c);
       if (rst_now != rst_value)
-        for (int f = 0; f < 3; f++)
-          open_until[f] = -2000;
+        foreach (open_until[f])
+          if (f != CORE_RESET)
+            open_until[f] = -2000;
       rst_value = rst_now;
 
       started_before = model.started;
@@ -115,11 +133,17 @@
       note_roles();
 
       word = model.output_after(c);
+      if (word.valid) begin
+        last_word      = word;
+        last_word_edge = c;
+      end
       if (!armed)
         return;
       if (out_valid) begin
         outputs_seen++;
         output_edges.push_back(c);
+        if (word.saturated)
+          saturated_edges.push_back(c);
         if (out_data != 0)
           nonzero_edges.push_back(c);
       end
@@ -179,6 +203,16 @@
       end
     endfunction
 
+    // Events that a clear has made too old to matter, since SATURATED can come every period.
+    // The queue is rebuilt, because Verilator empties a queue of an array on pop_front.
+    function void forget_events(int f);
+      longint kept [$];
+      for (int k = 0; k < model.event_cycles[f].size(); k++)
+        if (model.event_cycles[f][k] + SLACK >= clear_cycle[f])
+          kept.push_back(model.event_cycles[f][k]);
+      model.event_cycles[f] = kept;
+    endfunction
+
     // Expected read data and the bits that are defined
     function void read_expect(bit [11:0] addr, longint from, longint to, output bit [31:0] value,
                               output bit [31:0] care, output bit [31:0] alternative,
@@ -210,7 +244,7 @@
             care[0] = 0;
         end
         ADDR_EVENTS: begin
-          for (int f = 0; f < 4; f++) begin
+          for (int f = 0; f < FLAGS; f++) begin
             bit may;
             bit must;
             flag_expect(f, from, to, may, must);
@@ -218,6 +252,8 @@
             if (may != must || reset_open)
               care[f] = 0;
           end
+          if (care[SATURATED])
+            saturated_reads[value[SATURATED]]++;
         end
         ADDR_CORE_STATUS: begin
           bit loading;
@@ -366,10 +402,12 @@
             model.note_ambiguous("commit whose effect is open");
         end
         ADDR_EVENTS: begin
-          for (int f = 0; f < 4; f++)
+          for (int f = 0; f < FLAGS; f++)
             if (strobe[0] && data[f]) begin
-              if (resp == OKAY)
+              if (resp == OKAY) begin
                 clear_cycle[f] = from;
+                forget_events(f);
+              end
               else if (resp == LOST || state == 2)
                 open_until[f] = to + SLACK;
             end
diff -ruN a/tb/stream_driver.sv b/tb/stream_driver.sv
--- a/tb/stream_driver.sv	2026-12-23 17:08:04.000000000 +0000
+++ b/tb/stream_driver.sv	2026-12-23 17:22:17.201726795 +0000
@@ -42,6 +42,11 @@
   longint chirp_edge = -1;
   longint last_chirp_edge = -1;
 
+  // one sample value on the transfer that one given edge captures, under the same rule
+  longint      sample_edge = -1;
+  logic [19:0] edge_sample = '0;
+  longint      last_sample_edge = -1;
+
   initial begin
     tvalid = 0;
     tdata  = '0;
@@ -114,6 +119,10 @@
             beat = sample_plan.pop_front();
           else
             beat.data = random_sample();
+          if (capture_edge == sample_edge) begin
+            beat.data        = edge_sample;
+            last_sample_edge = capture_edge;
+          end
           if (capture_edge == chirp_edge)
             beat.user = 1;
           else if (chirp_requests > 0 && chirp_safe) begin
