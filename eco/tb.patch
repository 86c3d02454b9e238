Release 1.1 of the top (maximum hold, CONTROL.PEAK, and the REVISION register): the change of the top-level testbench.
make applies it with 'patch -p1' to a copy of release 1.0's sources in build/halibut_1_1/src (tools/eco.mk).
Generated with 'git diff d0aafcc 057dc49 -- tb', the release 1.0 and release 1.1 commits.

diff --git a/tb/halibut_tb.sv b/tb/halibut_tb.sv
index 58995e3..fc0717a 100644
--- a/tb/halibut_tb.sv
+++ b/tb/halibut_tb.sv
@@ -169,7 +169,7 @@ module halibut_tb;
 
   function automatic bit register_expectation(input logic [7:0] address, output logic [7:0] value);
     value = 8'h00;
-    if (address == ADDR_ID) value = ID_VALUE;
+    if (is_constant(address)) value = constant_value(address);
     else if (is_staged(address)) value = staged_regs[address];
     else if (address == ADDR_COMMIT || is_status(address)) return 1'b0;
     return 1'b1;
@@ -353,11 +353,15 @@ module halibut_tb;
     fail("configuration transfer still pending after 200 status reads");
   endtask
 
-  // persistence settings of the last transfer
-  task automatic apply_core_persistence();
+  // persistence settings of a transfer that has reached the core
+  function automatic void apply_persistence(input register_file_t regs);
     logic [7:0] core_weights [16];
-    for (int i = 0; i < 16; i++) core_weights[i] = config_regs[ADDR_WEIGHT + i];
-    set_persistence(config_regs[ADDR_CONTROL][1], core_weights);
+    for (int i = 0; i < 16; i++) core_weights[i] = regs[ADDR_WEIGHT + i];
+    set_persistence(regs[ADDR_CONTROL][1], regs[ADDR_CONTROL][2], core_weights);
+  endfunction
+
+  task automatic apply_core_persistence();
+    apply_persistence(config_regs);
   endtask
 
   // beam driver
@@ -369,10 +373,23 @@ module halibut_tb;
   longint accepted_quads = 0;
   bit     beam_offering = 1'b0;
   logic [63:0] beam_random;
+  longint last_accept_cycle = 0;
+
+  // quads accepted while a commit may change the mode under them, resolved from the frames
+  bit     recording = 1'b0;
+  quad_t  recorded [$];
 
   function automatic void accept(input quad_t item);
-    bit changed = accept_quad(int'(item.beam), int'(item.quad), item.data);
+    bit changed;
     accepted_quads++;
+    last_accept_cycle = cycle;
+    if (recording) begin
+      recorded.push_back(item);
+      model_generation++;
+      data_stable_cycle = cycle + LANDING_MARGIN;
+      return;
+    end
+    changed = accept_quad(int'(item.beam), int'(item.quad), item.data);
     if (changed) begin
       model_generation++;
       data_stable_cycle = cycle + LANDING_MARGIN;
@@ -510,6 +527,11 @@ module halibut_tb;
   longint      expected_generation [int];
   int          report_limit = 8;
 
+  // the last frame made after every write had landed, also while the model is not settled
+  bit          model_unsettled = 1'b0;
+  logic [63:0] settled_words [$];
+  int          settled_frames = 0;
+
   always @(negedge clk) pix_ready = (random_below(pix_random, 100) < pix_ready_percent);
 
   function automatic void build_expected(input int index);
@@ -587,6 +609,10 @@ module halibut_tb;
                      8 * width_words, rows, candidate_floor));
 
     if (frame_is_clean(frames_since_reset - 1)) begin
+      settled_words = frame_words;
+      settled_frames++;
+    end
+    if (frame_is_clean(frames_since_reset - 1) && !model_unsettled) begin
       for (int k = candidate_floor; k < candidates.size(); k++) begin
         int differences;
         if (!candidates[k].run || raster_width(candidates[k]) != 8 * width_words || raster_height(candidates[k]) != rows)
@@ -802,7 +828,7 @@ module halibut_tb;
       logic [7:0] address = 8'(a);
       if (a > 8'h40 && a != 8'h7F && a != 8'h80 && a != 8'hFF) continue;
       if (address == ADDR_COMMIT || is_status(address)) continue;
-      expect_register(address, (address == ADDR_ID) ? ID_VALUE : reset_values[a], what);
+      expect_register(address, is_constant(address) ? constant_value(address) : reset_values[a], what);
     end
   endtask
 
@@ -1294,7 +1320,7 @@ module halibut_tb;
       logic [7:0] address = 8'(a);
       if (address == ADDR_COMMIT) continue;
       if (is_status(address)) continue;
-      expect_register(address, (address == ADDR_ID) ? ID_VALUE : register_mask(address), "all ones written");
+      expect_register(address, is_constant(address) ? constant_value(address) : register_mask(address), "all ones written");
     end
     expect_register(8'h80, 8'h00, "unused address");
     expect_register(8'hFF, 8'h00, "unused address");
@@ -1458,6 +1484,442 @@ module halibut_tb;
     check_counters("after the boundary beams");
   endtask
 
+  // maximum hold
+
+  // The hold view is 8 by 32 pixels with the apex 120 pixels above it. It reads quads 29 to
+  // 38 of beams 60 to 68, across the boundary of partitions 1 and 2.
+  localparam int HOLD_FIRST_QUAD = 29;
+  localparam int HOLD_LAST_QUAD = 38;
+
+  logic [31:0] rule_value [int];
+  logic [63:0] bank_copy [NUM_PARTITIONS][4][BANK_WORDS];
+
+  function automatic geometry_t hold_view();
+    geometry_t g = make_geometry(8, 32, 16, -480, 1.0);
+    g.persist = 1'b1;
+    return g;
+  endfunction
+
+  function automatic logic [31:0] level_data(input int low, input int high);
+    logic [31:0] data;
+    for (int i = 0; i < 4; i++) data[8 * i +: 8] = 8'(low + random_below(test_random, high - low + 1));
+    return data;
+  endfunction
+
+  function automatic logic [31:0] larger(input logic [31:0] a, input logic [31:0] b);
+    logic [31:0] result;
+    for (int i = 0; i < 4; i++) result[8 * i +: 8] = (a[8 * i +: 8] > b[8 * i +: 8]) ? a[8 * i +: 8] : b[8 * i +: 8];
+    return result;
+  endfunction
+
+  // a quad and the value that the rules give for it
+  function automatic void queue_checked(input int beam, input int quad, input logic [31:0] data,
+                                        input logic [31:0] value);
+    queue_quad(beam, quad, data);
+    rule_value[beam * 112 + quad] = value;
+  endfunction
+
+  // Quads first to last of a beam with random levels. With hold set the rule value is the
+  // larger sample, else the new one. The old value is read from the model when the quad is
+  // queued, so no earlier quad for the same place may still wait in the queue.
+  function automatic void queue_levels(input int beam, input int first, input int last, input int low,
+                                       input int high, input bit hold);
+    for (int q = first; q <= last; q++) begin
+      logic [31:0] data = level_data(low, high);
+      queue_checked(beam, q, data, hold ? larger(data, stored_quad(beam, q)) : data);
+    end
+  endfunction
+
+  function automatic void queue_view_levels(input int low, input int high);
+    for (int b = 0; b < 128; b++)
+      for (int q = 0; q < 112; q++)
+        if (needed_map[b][q]) queue_quad(b, q, level_data(low, high));
+  endfunction
+
+  function automatic void check_rule_values(input string what);
+    foreach (rule_value[key]) begin
+      logic [31:0] seen = stored_quad(key / 112, key % 112);
+      if (seen !== rule_value[key])
+        fail($sformatf("%s: beam %0d quad %0d holds %h in the model, the rules give %h", what, key / 112, key % 112,
+                       seen, rule_value[key]));
+    end
+    rule_value.delete();
+  endfunction
+
+  // Accepted quads may still wait in the top's queues. Give them time to pass the tracker
+  // before a commit changes PEAK.
+  task automatic settle_beam();
+    wait_beam_idle();
+    while (cycle < last_accept_cycle + LANDING_MARGIN) @(negedge clk);
+  endtask
+
+  task automatic commit_persistence(input geometry_t g);
+    settle_beam();
+    configure(g);
+    wait_transfer();
+    apply_core_persistence();
+  endtask
+
+  task automatic expect_hold_frame(input geometry_t g, input string what);
+    expect_clean_frames(1, frame_limit(g) * 2);
+    check_rule_values(what);
+  endtask
+
+  function automatic int frame_differences(input geometry_t g, input logic [63:0] words [$]);
+    int width_words = raster_width(g) / 8;
+    int differences = 0;
+    if (words.size() != width_words * raster_height(g)) return raster_width(g) * raster_height(g);
+    foreach (words[i])
+      for (int k = 0; k < 8; k++)
+        if (words[i][8 * k +: 8] !== pixel(g, 8 * (i % width_words) + k, i / width_words)) differences++;
+    return differences;
+  endfunction
+
+  task automatic test_peak();
+    geometry_t g = hold_view();
+    int relations [4][3];
+    int lane_beams [2] = '{66, 63};
+
+    set_weights(1'b1);
+    void'(mark_needed(g, 1'b1));
+    configure(g);
+    wait_transfer();
+    apply_core_persistence();
+
+    // bright image, and complete passes that end the bypass of beams 63, 64 and 66
+    queue_view_levels(192, 255);
+    queue_levels(63, 0, 111, 192, 255, 1'b0);
+    queue_levels(64, 0, 111, 192, 255, 1'b0);
+    queue_levels(66, 0, 111, 192, 255, 1'b0);
+    expect_hold_frame(g, "bright passes");
+    if (beam_bypassed[63] || beam_bypassed[64] || beam_bypassed[66]) fail("complete passes left a beam bypassed");
+
+    // PEAK staged alone reaches the core only with the commit
+    settle_beam();
+    ring_write(ADDR_CONTROL, 8'h07);
+    expect_register(ADDR_CONTROL, 8'h07, "PEAK staged");
+    for (int q = HOLD_FIRST_QUAD; q <= HOLD_LAST_QUAD; q++) queue_quad(63, q, level_data(0, 127));
+    expect_clean_frames(1, frame_limit(g) * 2);
+
+    // PEAK on: every beam is bypassed again, so the dark pass is written as it comes
+    g.peak = 1'b1;
+    commit_persistence(g);
+    for (int b = 0; b < 128; b++) if (!beam_bypassed[b]) fail($sformatf("beam %0d not bypassed after PEAK rose", b));
+    queue_levels(63, 0, 111, 0, 127, 1'b0);
+    queue_levels(64, 0, 111, 0, 127, 1'b0);
+    queue_levels(66, 0, 111, 0, 127, 1'b0);
+    expect_hold_frame(g, "first pass after PEAK rose");
+
+    // from then on the larger sample stays, and the old bright image is gone
+    queue_levels(63, HOLD_FIRST_QUAD, HOLD_LAST_QUAD, 0, 127, 1'b1);
+    queue_levels(64, HOLD_FIRST_QUAD, HOLD_LAST_QUAD, 0, 127, 1'b1);
+    queue_levels(66, HOLD_FIRST_QUAD, HOLD_LAST_QUAD, 0, 127, 1'b1);
+    expect_hold_frame(g, "held dark samples");
+
+    // rising, falling and equal samples in every lane, and all four alike in every fourth quad
+    for (int i = 0; i < 4; i++) for (int r = 0; r < 3; r++) relations[i][r] = 0;
+    for (int round = 0; round < 3; round++) begin
+      foreach (lane_beams[j])
+        for (int q = HOLD_FIRST_QUAD; q <= HOLD_LAST_QUAD; q++) begin
+          logic [31:0] old_data = stored_quad(lane_beams[j], q);
+          logic [31:0] data;
+          for (int i = 0; i < 4; i++) begin
+            int relation = (q % 4 == 3) ? (q / 4 + round) % 3 : (q + i + round) % 3;
+            int old_value = int'(old_data[8 * i +: 8]);
+            int step = 1 + random_below(test_random, 40);
+            int new_value = old_value;
+            if (relation == 0) new_value = (old_value + step > 255) ? 255 : old_value + step;
+            if (relation == 1) new_value = (old_value - step < 0) ? 0 : old_value - step;
+            data[8 * i +: 8] = 8'(new_value);
+            relations[i][(new_value > old_value) ? 0 : (new_value < old_value) ? 1 : 2]++;
+          end
+          queue_checked(lane_beams[j], q, data, larger(data, old_data));
+        end
+      expect_hold_frame(g, "rising, falling and equal lanes");
+    end
+    for (int i = 0; i < 4; i++)
+      for (int r = 0; r < 3; r++)
+        if (relations[i][r] == 0) fail($sformatf("lane %0d never had relation %0d", i, r));
+
+    // Weights of 128 and above. Lanes 0 to 3 of the second write differ from the first by
+    // 240, 228, 3 and 195, which select weights 15, 14, 0 and 12.
+    weights[15] = 8'h80;
+    weights[14] = 8'hFF;
+    weights[12] = 8'hC3;
+    weights[0] = 8'h80;
+    commit_persistence(g);
+    for (int q = HOLD_FIRST_QUAD; q <= HOLD_LAST_QUAD; q++)
+      queue_checked(64, q, 32'h05_82_F0_FA, larger(32'h05_82_F0_FA, stored_quad(64, q)));
+    wait_beam_idle();
+    for (int q = HOLD_FIRST_QUAD; q <= HOLD_LAST_QUAD; q++) queue_checked(64, q, 32'hC8_7F_0C_0A, 32'hC8_82_F0_FA);
+    expect_hold_frame(g, "old 250 and new 10 with WEIGHT15 at 0x80");
+
+    // PEAK off keeps the tracker, and the same weights take the new samples
+    g.peak = 1'b0;
+    commit_persistence(g);
+    if (beam_bypassed[64]) fail("PEAK falling returned beam 64 to bypass");
+    for (int q = HOLD_FIRST_QUAD; q <= HOLD_LAST_QUAD; q++) queue_checked(64, q, 32'hC8_7F_0C_0A, 32'hC8_7F_0C_0A);
+    expect_hold_frame(g, "weights of 128 and above without PEAK");
+    set_weights(1'b1);
+    commit_persistence(g);
+    queue_levels(66, HOLD_FIRST_QUAD, HOLD_LAST_QUAD, 0, 255, 1'b0);
+    rule_value.delete();
+    expect_clean_frames(1, frame_limit(g) * 2);
+
+    // on again: a new hold starts with a bypass pass
+    g.peak = 1'b1;
+    commit_persistence(g);
+    queue_levels(64, HOLD_FIRST_QUAD, HOLD_LAST_QUAD, 0, 3, 1'b0);
+    expect_hold_frame(g, "PEAK on again, bypassed");
+    queue_levels(64, 0, 111, 0, 63, 1'b0);
+    wait_beam_idle();
+    queue_levels(64, HOLD_FIRST_QUAD, HOLD_LAST_QUAD, 0, 63, 1'b1);
+    expect_hold_frame(g, "PEAK on again, held");
+
+    // A rise of PEAK with PERSIST clear restarts the tracker too, and PEAK does nothing there
+    g.persist = 1'b0;
+    g.peak = 1'b0;
+    commit_persistence(g);
+    g.peak = 1'b1;
+    commit_persistence(g);
+    queue_levels(66, HOLD_FIRST_QUAD, HOLD_LAST_QUAD, 0, 20, 1'b0);
+    queue_levels(64, 0, 111, 0, 40, 1'b0);
+    expect_hold_frame(g, "PEAK with PERSIST clear");
+
+    // PERSIST on with PEAK unchanged: beam 64 completed its pass, beam 63 lost its own at the
+    // rise and beam 60 never had one
+    g.persist = 1'b1;
+    commit_persistence(g);
+    queue_levels(64, HOLD_FIRST_QUAD, HOLD_LAST_QUAD, 0, 40, 1'b1);
+    queue_levels(63, HOLD_FIRST_QUAD, HOLD_LAST_QUAD, 0, 20, 1'b0);
+    queue_levels(60, HOLD_FIRST_QUAD, HOLD_LAST_QUAD, 0, 20, 1'b0);
+    expect_hold_frame(g, "PEAK on bypassed beams");
+    stop_frames();
+    check_counters("after the maximum hold");
+  endtask
+
+  // Quads of one beam are formed in the order of acceptance, so a commit splits a burst into
+  // at most three runs: the old mode, then (after a rise) the hold for quads taken before it,
+  // then bypass. The frame must match one such split, and a word with lanes of two modes
+  // matches none.
+  task automatic resolve_switch(input geometry_t g, input bit rising, inout int mid_burst);
+    int count = recorded.size();
+    int frames_before;
+    int found_first = -1;
+    int found_second = -1;
+    int best_first = 0;
+    int best_second = 0;
+    int fewest = -1;
+    longint start = cycle;
+
+    wait_data_stable();
+    frames_before = settled_frames;
+    while (settled_frames == frames_before) begin
+      @(negedge clk);
+      if (cycle - start > frame_limit(g) * 3) begin
+        fail("no frame after the burst landed");
+        break;
+      end
+    end
+
+    bank_copy = bank_memory;
+    for (int first = 0; first <= count && found_first < 0; first++)
+      for (int second = first; second <= (rising ? count : first) && found_first < 0; second++) begin
+        int differences;
+        bank_memory = bank_copy;
+        foreach (recorded[n]) begin
+          int b = int'(recorded[n].beam);
+          int q = int'(recorded[n].quad);
+          result_mode_t mode;
+          if (n < first) mode = rising ? RESULT_BLEND : RESULT_MAX;
+          else if (n < second) mode = RESULT_MAX;
+          else mode = rising ? RESULT_NEW : RESULT_BLEND;
+          void'(store_quad(b, q, quad_result(mode, recorded[n].data, stored_quad(b, q))));
+        end
+        differences = frame_differences(g, settled_words);
+        if (differences == 0) begin
+          found_first = first;
+          found_second = second;
+        end else if (fewest < 0 || differences < fewest) begin
+          fewest = differences;
+          best_first = first;
+          best_second = second;
+        end
+      end
+
+    if (found_first < 0) begin
+      fail($sformatf("the frame after PEAK %s in a burst of %0d quads matches no split; closest %0d and %0d with %0d pixels off",
+                     rising ? "rose" : "fell", count, best_first, best_second, fewest));
+      found_first = best_first;
+      found_second = best_second;
+      bank_memory = bank_copy;
+      foreach (recorded[n]) begin
+        int b = int'(recorded[n].beam);
+        int q = int'(recorded[n].quad);
+        result_mode_t mode;
+        if (n < found_first) mode = rising ? RESULT_BLEND : RESULT_MAX;
+        else if (n < found_second) mode = RESULT_MAX;
+        else mode = rising ? RESULT_NEW : RESULT_BLEND;
+        void'(store_quad(b, q, quad_result(mode, recorded[n].data, stored_quad(b, q))));
+      end
+    end
+    $display("PEAK %s in a burst of %0d quads: %0d in the old mode, %0d held, %0d in the new mode",
+             rising ? "rose" : "fell", count, found_first, found_second - found_first, count - found_second);
+    if ((found_first > 0 && found_first < count) || found_second > found_first) mid_burst++;
+
+    foreach (recorded[n]) track_quad(int'(recorded[n].beam), int'(recorded[n].quad));
+    apply_core_persistence();
+    recorded = {};
+    model_unsettled = 1'b0;
+    model_generation++;
+  endtask
+
+  task automatic test_peak_switch();
+    geometry_t g = hold_view();
+    int beams [4] = '{64, 63, 66, 65};
+    int mid_burst = 0;
+
+    // with every weight at 64 the blend lies between a dark new sample and a bright old one
+    for (int i = 0; i < 16; i++) weights[i] = 8'd64;
+    void'(mark_needed(g, 1'b1));
+    configure(g);
+    wait_transfer();
+    apply_core_persistence();
+    queue_view_levels(80, 255);
+    expect_clean_frames(1, frame_limit(g) * 2);
+
+    for (int round = 0; round < 8; round++) begin
+      int beam = beams[round % 4];
+      int lead;
+      quad_t burst [$];
+
+      // a bright pass ends the beam's bypass
+      queue_levels(beam, 0, 111, 160, 255, 1'b0);
+      rule_value.delete();
+      settle_beam();
+
+      // stage the other PEAK, then commit it while the burst is in the pipeline
+      g.peak = !g.peak;
+      ring_write(ADDR_CONTROL, {5'd0, g.peak, g.persist, g.run});
+      for (int q = HOLD_FIRST_QUAD; q <= HOLD_LAST_QUAD; q++)
+        burst.push_back('{beam: 7'(beam), quad: 7'(q), data: level_data(0, 40)});
+      for (int i = burst.size() - 1; i > 0; i--) begin
+        int j = random_below(test_random, i + 1);
+        quad_t swap = burst[i];
+        burst[i] = burst[j];
+        burst[j] = swap;
+      end
+      recorded = {};
+      recording = 1'b1;
+      model_unsettled = 1'b1;
+      lead = int'(accepted_quads) + 1;
+      foreach (burst[i]) beam_queue.push_back(burst[i]);
+      while (accepted_quads < lead) @(negedge clk);
+      repeat (random_below(test_random, 560)) @(negedge clk);
+      ring_write(ADDR_COMMIT, 8'(random_step(test_random)));
+      wait_beam_idle();
+      wait_transfer();
+      recording = 1'b0;
+      resolve_switch(g, g.peak, mid_burst);
+      expect_clean_frames(1, frame_limit(g) * 2);
+    end
+    if (mid_burst < 3) fail($sformatf("only %0d of 8 commits landed inside a burst", mid_burst));
+    stop_frames();
+    check_counters("after the commits in bursts");
+  endtask
+
+  task automatic test_peak_reset();
+    geometry_t g = hold_view();
+    logic [7:0] patterns [5] = '{8'hFF, 8'hFB, 8'h04, 8'hF8, 8'h00};
+    logic [7:0] readings [5] = '{8'h07, 8'h03, 8'h04, 8'h00, 8'h00};
+
+    // REVISION ignores writes, and CONTROL keeps bits 2 to 0
+    expect_register(ADDR_REVISION, REVISION_VALUE, "revision");
+    ring_write(ADDR_REVISION, 8'h00);
+    ring_write(ADDR_REVISION, 8'hFF);
+    expect_register(ADDR_REVISION, REVISION_VALUE, "revision after writes");
+    foreach (patterns[i]) begin
+      ring_write(ADDR_CONTROL, patterns[i]);
+      expect_register(ADDR_CONTROL, readings[i], $sformatf("control after %h was written", patterns[i]));
+    end
+
+    for (int i = 0; i < 16; i++) weights[i] = 8'd64;
+    void'(mark_needed(g, 1'b1));
+    configure(g);
+    wait_transfer();
+    apply_core_persistence();
+    expect_register(ADDR_CONTROL, 8'h03, "control with RUN and PERSIST");
+    queue_view_levels(160, 255);
+    queue_levels(64, 0, 111, 160, 255, 1'b0);
+    expect_hold_frame(g, "bright pass");
+
+    // Ring reset while a transfer raises or lowers PEAK. The core completes the transfer with
+    // the copy that it started with, while the ring's registers return to their reset values.
+    for (int offset = 1; offset <= 4; offset++) begin
+      register_file_t sent;
+      settle_beam();
+      g.peak = !g.peak;
+      configure(g);
+      sent = config_regs;
+      repeat (offset - 1) @(posedge ring_clk);
+      ring_reset(RING_RESET_MIN_CYCLES + offset % 3);
+      expect_register(ADDR_CONTROL, 8'h00, "control after a ring reset");
+      expect_register(ADDR_REVISION, REVISION_VALUE, "revision after a ring reset");
+      wait_transfer();
+      apply_persistence(sent);
+      if (g.peak) begin
+        queue_levels(64, HOLD_FIRST_QUAD, HOLD_LAST_QUAD, 0, 40, 1'b0);
+        expect_hold_frame(g, "PEAK raised by a transfer cut by a ring reset");
+      end else begin
+        for (int q = HOLD_FIRST_QUAD; q <= HOLD_LAST_QUAD; q++) queue_quad(64, q, level_data(0, 40));
+        expect_clean_frames(1, frame_limit(g) * 2);
+      end
+
+      // restore the registers, and end the bypass of beam 64 again
+      configure(g);
+      wait_transfer();
+      apply_core_persistence();
+      queue_levels(64, 0, 111, 160, 255, 1'b0);
+      rule_value.delete();
+    end
+
+    // Core reset while a transfer raises or lowers PEAK. The core drops it, and the fresh
+    // transfer after the reset carries the same configuration.
+    for (int offset = 0; offset < 3; offset++) begin
+      bit target = (offset % 2 == 0);
+      settle_beam();
+      if (g.peak == target) begin
+        g.peak = !target;
+        commit_persistence(g);
+      end
+      g.peak = target;
+      configure(g);
+      @(posedge ring_clk);
+      repeat (offset * 5) @(posedge clk);
+      core_reset(core_reset_cycles);
+      wait_beam_ready();
+      wait_transfer();
+      apply_core_persistence();
+      expect_register(ADDR_CONTROL, {5'd0, target, 2'b11}, "control after a core reset");
+      expect_register(ADDR_REVISION, REVISION_VALUE, "revision after a core reset");
+
+      // the banks were cleared, so load the view and a bright pass, then write dark samples
+      queue_view_levels(100, 255);
+      queue_levels(64, 0, 111, 120, 255, 1'b0);
+      wait_beam_idle();
+      if (target) begin
+        queue_levels(64, HOLD_FIRST_QUAD, HOLD_LAST_QUAD, 0, 255, 1'b1);
+        expect_hold_frame(g, "PEAK after a core reset in a transfer");
+      end else begin
+        rule_value.delete();
+        for (int q = HOLD_FIRST_QUAD; q <= HOLD_LAST_QUAD; q++) queue_quad(64, q, level_data(0, 40));
+        expect_clean_frames(1, frame_limit(g) * 2);
+      end
+    end
+    stop_frames();
+    check_counters("after the resets with PEAK");
+  endtask
+
   // run control
   initial begin : watchdog
     longint limit_ns;
@@ -1516,6 +1978,9 @@ module halibut_tb;
       "stress": test_stress();
       "zoom": test_zoom();
       "boundary": test_boundary();
+      "peak": test_peak();
+      "peak_switch": test_peak_switch();
+      "peak_reset": test_peak_reset();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
diff --git a/tb/halibut_tb_pkg.sv b/tb/halibut_tb_pkg.sv
index fd534e4..c395186 100644
--- a/tb/halibut_tb_pkg.sv
+++ b/tb/halibut_tb_pkg.sv
@@ -12,7 +12,9 @@ package halibut_tb_pkg;
   localparam logic [7:0] ADDR_DROPPED = 8'h31;
   localparam logic [7:0] ADDR_FRAMES = 8'h32;
   localparam logic [7:0] ADDR_HAZARDS = 8'h33;
+  localparam logic [7:0] ADDR_REVISION = 8'h34;
   localparam logic [7:0] ID_VALUE = 8'hD5;
+  localparam logic [7:0] REVISION_VALUE = 8'h11;
 
   typedef logic [7:0] register_file_t [256];
 
@@ -24,10 +26,19 @@ package halibut_tb_pkg;
     return address >= ADDR_STATUS && address <= ADDR_HAZARDS;
   endfunction
 
+  // read-only registers of fixed value
+  function automatic bit is_constant(input logic [7:0] address);
+    return address == ADDR_ID || address == ADDR_REVISION;
+  endfunction
+
+  function automatic logic [7:0] constant_value(input logic [7:0] address);
+    return (address == ADDR_REVISION) ? REVISION_VALUE : ID_VALUE;
+  endfunction
+
   // implemented bits of each staged register
   function automatic logic [7:0] register_mask(input logic [7:0] address);
     case (address)
-      8'h01: return 8'h03;
+      8'h01: return 8'h07;
       8'h02: return 8'h3F;
       8'h03: return 8'h7F;
       8'h05, 8'h07: return 8'h1F;
@@ -39,7 +50,7 @@ package halibut_tb_pkg;
   function automatic void pack_registers(input geometry_t g, input logic [7:0] weight [16],
                                          output register_file_t regs);
     for (int a = 0; a < 256; a++) regs[a] = 8'h00;
-    regs[8'h01] = {6'd0, g.persist, g.run};
+    regs[8'h01] = {5'd0, g.peak, g.persist, g.run};
     regs[8'h02] = {2'd0, g.width};
     regs[8'h03] = {1'b0, g.height};
     regs[8'h04] = g.apex_x[7:0];
@@ -67,6 +78,7 @@ package halibut_tb_pkg;
     geometry_t g;
     g.run = regs[1][0];
     g.persist = regs[1][1];
+    g.peak = regs[1][2];
     g.width = regs[2][5:0];
     g.height = regs[3][6:0];
     g.apex_x = 13'({regs[5], regs[4]});
