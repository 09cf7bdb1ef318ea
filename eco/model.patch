--- a/model/mg_model_pkg.sv
+++ b/model/mg_model_pkg.sv
@@ -9,6 +9,12 @@
   localparam int SCALE_MAX = 8191;
   localparam int COUNT_MAX = 24'hFF_FFFF;
 
+  // LEGALIZE register, bit 0 KNEE_BYPASS and bit 1 RECHECK_BYPASS
+  typedef struct packed {
+    logic recheck_bypass;
+    logic knee_bypass;
+  } legalize_t;
+
   // ARITHMETIC
   function automatic int clamp(input int value, input int low, input int high);
     if (value < low) return low;
@@ -136,7 +142,9 @@
   endfunction
 
   // SOFT KNEE (mg_knee)
-  function automatic bit knee(input int y, input int rgb[3], input coeff_set_t set, output int bent[3]);
+  // The bypass forces the gain alone, so a difference vector that saturated at 12 bits stays saturated.
+  function automatic bit knee(input int y, input int rgb[3], input coeff_set_t set, input bit bypass,
+                              output int bent[3]);
     int s;
     int t;
     int u;
@@ -147,7 +155,7 @@
     t = clamp(s - int'(set.knee_start), 0, int'(set.knee_span));
     u = (t * t + 2048) >> 12;
     q = (u * coeff(set.knee_curve) + 2048) >>> 12;
-    g = clamp(s - q, 0, UNITY);
+    g = bypass ? UNITY : clamp(s - q, 0, UNITY);
     for (int k = 0; k < 3; k++) bent[k] = sat(y + ((sat(rgb[k] - y) * g + 2048) >>> 12));
     return g < UNITY;
   endfunction
@@ -209,8 +217,8 @@
   // ONE LINE
   // Both entry points stay out of line, so the model is compiled once however often it is called.
   // luma holds the W codes of the line, cb_lines/cr_lines the chroma codes of the field
-  function automatic void model_line(input coeff_set_t set, input int taps, input int line,
-                                     input int field, input int luma[], input int cb_lines[],
+  function automatic void model_line(input coeff_set_t set, input legalize_t legalize, input int taps,
+                                     input int line, input int field, input int luma[], input int cb_lines[],
                                      input int cr_lines[], output logic [19:0] video[],
                                      output int knee_count, output int recheck_count,
                                      output int clip_count);
@@ -269,7 +277,7 @@
       int y_p;
       y_p = procamp_luma(luma[j], set);
       ycc_to_rgb(y_p, rebuild(cb_p, j), rebuild(cr_p, j), set, rgb);
-      if (knee(y_p, rgb, set, bent)) knee_count++;
+      if (knee(y_p, rgb, set, legalize.knee_bypass, bent)) knee_count++;
       rgb_to_ycc(bent, set, y_back[j], cb_back[j], cr_back[j]);
     end
 
@@ -288,6 +296,7 @@
       int cb_out;
       int cr_out;
       g = min3((i > 0) ? limit[2 * i - 1] : UNITY, limit[2 * i], limit[2 * i + 1]);
+      if (legalize.recheck_bypass) g = UNITY;
       if (g < UNITY) recheck_count += 2;
       cb_out = scale_chroma(cb_d[i], g);
       cr_out = scale_chroma(cr_d[i], g);
@@ -300,8 +309,8 @@
   // ONE FIELD
   // luma holds whole lines (a field cut short is computed as far as it goes),
   // chroma whole chroma lines of W/2 pairs; counters saturate at 24 bits
-  function automatic void model_field(input coeff_set_t set, input int taps, input int field,
-                                      input int luma[], input int cb_lines[], input int cr_lines[],
+  function automatic void model_field(input coeff_set_t set, input legalize_t legalize, input int taps,
+                                      input int field, input int luma[], input int cb_lines[], input int cr_lines[],
                                       output logic [19:0] video[], output int knee_count,
                                       output int recheck_count, output int clip_count);
     /* verilator no_inline_task */
@@ -322,7 +331,7 @@
     clip_count = 0;
     for (int n = 0; n < lines; n++) begin
       for (int j = 0; j < width; j++) line_luma[j] = luma[n * width + j];
-      model_line(set, taps, n, field, line_luma, cb_lines, cr_lines, line_video, line_knee, line_recheck,
+      model_line(set, legalize, taps, n, field, line_luma, cb_lines, cr_lines, line_video, line_knee, line_recheck,
                  line_clip);
       for (int j = 0; j < width; j++) video[n * width + j] = line_video[j];
       knee_count += line_knee;
