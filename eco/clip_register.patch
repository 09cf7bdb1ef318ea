--- a/rtl/mg_flow.sv
+++ b/rtl/mg_flow.sv
@@ -441,25 +441,42 @@
   assign knee_total = (knee_corrected && knee_count != 24'hFFFFFF) ? knee_count + 24'd1 : knee_count;
   assign recheck_total = (recheck_corrected && recheck_count != 24'hFFFFFF) ? recheck_count + 24'd1 : recheck_count;
 
-  // Up to two clipped samples a pixel, so the sum carries into bit 24 only past the top.
+  // The clip flags come from the far end of the pipeline, so they are
+  // registered here and counted a cycle later. The drain of a field ends a
+  // cycle after its last output load, so the last pixel's flags still
+  // count in that field. Up to two samples clip in a pixel, so the sum
+  // carries into bit 24 only past the top.
+  logic        clip_luma_seen;
+  logic        clip_chroma_seen;
   logic [23:0] clip_count;
   logic [23:0] clip_total;
   logic [1:0]  clip_samples;
   logic [24:0] clip_sum;
 
-  assign clip_samples = 2'(clip_luma) + 2'(clip_chroma);
+  assign clip_samples = 2'(clip_luma_seen) + 2'(clip_chroma_seen);
   assign clip_sum = {1'b0, clip_count} + 25'(clip_samples);
   assign clip_total = clip_sum[24] ? 24'hFFFFFF : clip_sum[23:0];
 
   mg_clock_gate u_gate_counters (
     .clk        (clk),
-    .enable     (knee_corrected || recheck_corrected || clip_luma || clip_chroma || drain_done || in_reset),
+    .enable     (knee_corrected || recheck_corrected || clip_luma || clip_chroma || clip_luma_seen || clip_chroma_seen
+                 || drain_done || in_reset),
     .test_enable(scan_en),
     .gated_clk  (counters_clk)
   );
 
   always_ff @(posedge counters_clk or negedge rst_n) begin
     if (!rst_n) begin
+      clip_luma_seen <= 1'b0;
+      clip_chroma_seen <= 1'b0;
+    end else begin
+      clip_luma_seen <= clip_luma;
+      clip_chroma_seen <= clip_chroma;
+    end
+  end
+
+  always_ff @(posedge counters_clk or negedge rst_n) begin
+    if (!rst_n) begin
       knee_count <= 24'd0;
       recheck_count <= 24'd0;
       clip_count <= 24'd0;
