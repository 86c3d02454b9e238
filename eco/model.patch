Release 1.1 of the top (maximum hold, CONTROL.PEAK, and the REVISION register): the change of the reference model.
make applies it with 'patch -p1' to a copy of release 1.0's sources in build/halibut_1_1/src (tools/eco.mk).
Generated with 'git diff d0aafcc 057dc49 -- model', the release 1.0 and release 1.1 commits.

diff --git a/model/halibut_model_pkg.sv b/model/halibut_model_pkg.sv
index d55f222..f188996 100644
--- a/model/halibut_model_pkg.sv
+++ b/model/halibut_model_pkg.sv
@@ -13,6 +13,7 @@ package halibut_model;
   typedef struct {
     logic        run;
     logic        persist;
+    logic        peak;
     logic [5:0]  width;
     logic [6:0]  height;
     logic [12:0] apex_x;
@@ -28,7 +29,7 @@ package halibut_model;
 
   // register reset values
   localparam geometry_t RESET_GEOMETRY = '{
-    run: 1'b0, persist: 1'b0, width: 6'd63, height: 7'd127,
+    run: 1'b0, persist: 1'b0, peak: 1'b0, width: 6'd63, height: 7'd127,
     apex_x: 13'd1024, apex_y: 13'd0, radial_scale: 20'd139289,
     theta0: 16'hE000, inv_pitch: 16'd512,
     slope1: 16'hF95F, slope2: 16'h0000, slope3: 16'h06A1,
@@ -271,8 +272,11 @@ package halibut_model;
     return partition_pixel(partition_of(g, x, y), beam16, sample16, taps);
   endfunction
 
-  // adaptive persistence
+  // adaptive persistence and maximum hold
+  typedef enum int {RESULT_NEW, RESULT_BLEND, RESULT_MAX} result_mode_t;
+
   logic        persist_enable;
+  logic        persist_peak;
   logic [7:0]  persist_weight [16];
   bit          beam_bypassed [NUM_BEAMS];
   bit          tracker_valid;
@@ -286,15 +290,40 @@ package halibut_model;
     return 8'((int'(new_value) * weight + int'(old_value) * (128 - weight) + 64) >> 7);
   endfunction
 
-  function automatic logic [31:0] blend_quad(input logic [31:0] new_data, input logic [31:0] old_data);
+  function automatic logic [31:0] quad_result(input result_mode_t mode, input logic [31:0] new_data,
+                                              input logic [31:0] old_data);
     logic [31:0] result;
-    for (int i = 0; i < 4; i++)
-      result[8 * i +: 8] = blend_sample(new_data[8 * i +: 8], old_data[8 * i +: 8]);
+    for (int i = 0; i < 4; i++) begin
+      logic [7:0] new_value = new_data[8 * i +: 8];
+      logic [7:0] old_value = old_data[8 * i +: 8];
+      case (mode)
+        RESULT_BLEND: result[8 * i +: 8] = blend_sample(new_value, old_value);
+        RESULT_MAX: result[8 * i +: 8] = (new_value > old_value) ? new_value : old_value;
+        default: result[8 * i +: 8] = new_value;
+      endcase
+    end
     return result;
   endfunction
 
-  function automatic void set_persistence(input logic enable, input logic [7:0] weight [16]);
+  // PEAK is decided ahead of the weight table
+  function automatic result_mode_t quad_mode(input int beam);
+    if (!persist_enable || beam_bypassed[beam]) return RESULT_NEW;
+    return persist_peak ? RESULT_MAX : RESULT_BLEND;
+  endfunction
+
+  // every beam bypassed and no beam tracked; the banks keep their contents
+  function automatic void restart_tracker();
+    for (int b = 0; b < NUM_BEAMS; b++) beam_bypassed[b] = 1'b1;
+    tracker_valid = 1'b0;
+    tracker_beam = 0;
+    tracker_quad = 0;
+  endfunction
+
+  // settings of the configuration that the core receives
+  function automatic void set_persistence(input logic enable, input logic peak, input logic [7:0] weight [16]);
+    if (peak && !persist_peak) restart_tracker();
     persist_enable = enable;
+    persist_peak = peak;
     persist_weight = weight;
   endfunction
 
@@ -302,36 +331,27 @@ package halibut_model;
   function automatic void reset_core();
     clear_banks();
     persist_enable = 1'b0;
+    persist_peak = 1'b0;
     for (int i = 0; i < 16; i++) persist_weight[i] = 8'(32 + 6 * i);
-    for (int b = 0; b < NUM_BEAMS; b++) beam_bypassed[b] = 1'b1;
-    tracker_valid = 1'b0;
-    tracker_beam = 0;
-    tracker_quad = 0;
+    restart_tracker();
     dropped_count = 0;
   endfunction
 
-  // one accepted transfer, returning whether a bank word changed
-  function automatic bit accept_quad(input int beam, input int quad, input logic [31:0] data);
-    logic [31:0] old_data;
-    logic [31:0] result;
-    bit in_sequence;
-    bit changed;
+  // result of a quad written to both copies, returning whether a bank word changed
+  function automatic bit store_quad(input int beam, input int quad, input logic [31:0] result);
+    bit changed = result != stored_quad(beam, quad) ||
+                  (quad > 0 && bank_word(owner(beam), beam, quad - 1)[63:32] != result);
+    write_quad(beam, quad, result);
+    return changed;
+  endfunction
 
-    in_sequence = tracker_valid && beam == tracker_beam && quad == tracker_quad;
+  // in-order tracker and dropped quads
+  function automatic void track_quad(input int beam, input int quad);
+    bit in_sequence = tracker_valid && beam == tracker_beam && quad == tracker_quad;
     if (quad >= QUADS_PER_BEAM) begin
       if (dropped_count < 255) dropped_count++;
       tracker_valid = 1'b0;
-      return 1'b0;
-    end
-
-    old_data = stored_quad(beam, quad);
-    result = (persist_enable && !beam_bypassed[beam]) ? blend_quad(data, old_data) : data;
-    changed = result != old_data ||
-              (quad > 0 && bank_word(owner(beam), beam, quad - 1)[63:32] != result);
-    write_quad(beam, quad, result);
-
-    // in-order tracker
-    if (in_sequence && quad == QUADS_PER_BEAM - 1) begin
+    end else if (in_sequence && quad == QUADS_PER_BEAM - 1) begin
       beam_bypassed[beam] = 1'b0;
       tracker_valid = 1'b0;
     end else if (in_sequence) begin
@@ -343,6 +363,14 @@ package halibut_model;
     end else begin
       tracker_valid = 1'b0;
     end
+  endfunction
+
+  // one accepted transfer, returning whether a bank word changed
+  function automatic bit accept_quad(input int beam, input int quad, input logic [31:0] data);
+    bit changed = 1'b0;
+    if (quad < QUADS_PER_BEAM)
+      changed = store_quad(beam, quad, quad_result(quad_mode(beam), data, stored_quad(beam, quad)));
+    track_quad(beam, quad);
     return changed;
   endfunction
 
