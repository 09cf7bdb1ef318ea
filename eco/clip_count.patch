--- a/rtl/mg_flow.sv
+++ b/rtl/mg_flow.sv
@@ -25,9 +25,12 @@
   output logic               load,
   input  logic               knee_corrected,
   input  logic               recheck_corrected,
+  input  logic               clip_luma,
+  input  logic               clip_chroma,
   output logic [23:0]        snap_knee,
   output logic [23:0]        snap_recheck,
   output logic [15:0]        snap_fields,
+  output logic [23:0]        snap_clip,
   output logic               count_req,
   input  logic               count_ack,
   input  logic               status_clear,
@@ -438,9 +441,19 @@
   assign knee_total = (knee_corrected && knee_count != 24'hFFFFFF) ? knee_count + 24'd1 : knee_count;
   assign recheck_total = (recheck_corrected && recheck_count != 24'hFFFFFF) ? recheck_count + 24'd1 : recheck_count;
 
+  // Up to two clipped samples a pixel, so the sum carries into bit 24 only past the top.
+  logic [23:0] clip_count;
+  logic [23:0] clip_total;
+  logic [1:0]  clip_samples;
+  logic [24:0] clip_sum;
+
+  assign clip_samples = 2'(clip_luma) + 2'(clip_chroma);
+  assign clip_sum = {1'b0, clip_count} + 25'(clip_samples);
+  assign clip_total = clip_sum[24] ? 24'hFFFFFF : clip_sum[23:0];
+
   mg_clock_gate u_gate_counters (
     .clk        (clk),
-    .enable     (knee_corrected || recheck_corrected || drain_done || in_reset),
+    .enable     (knee_corrected || recheck_corrected || clip_luma || clip_chroma || drain_done || in_reset),
     .test_enable(scan_en),
     .gated_clk  (counters_clk)
   );
@@ -449,12 +462,15 @@
     if (!rst_n) begin
       knee_count <= 24'd0;
       recheck_count <= 24'd0;
+      clip_count <= 24'd0;
     end else if (drain_done) begin
       knee_count <= 24'd0;
       recheck_count <= 24'd0;
+      clip_count <= 24'd0;
     end else begin
       knee_count <= knee_total;
       recheck_count <= recheck_total;
+      clip_count <= clip_total;
     end
   end
 
@@ -492,10 +508,12 @@
     if (snapshot_clear) begin
       snap_knee <= 24'd0;
       snap_recheck <= 24'd0;
+      snap_clip <= 24'd0;
       snap_fields <= 16'd0;
     end else begin
       snap_knee <= knee_total;
       snap_recheck <= recheck_total;
+      snap_clip <= clip_total;
       snap_fields <= snap_fields + 16'd1;
     end
   end
--- a/rtl/mg_output.sv
+++ b/rtl/mg_output.sv
@@ -19,6 +19,8 @@
   output logic        vout_line_start,
   output logic        vout_field_start,
   output logic        vout_field,
+  output logic        clip_luma,
+  output logic        clip_chroma,
   output logic        busy
 );
 
@@ -51,6 +53,10 @@
     end
   end
 
+  // CLIPPED SAMPLES
+  assign clip_luma = advance && in_valid && (y < 12'sd4 || y > 12'sd1019);
+  assign clip_chroma = advance && in_valid && (c_offset < 13'sd4 || c_offset > 13'sd1019);
+
   // OUTPUT REGISTER
   logic output_clk;
 
--- a/rtl/mg_regs.sv
+++ b/rtl/mg_regs.sv
@@ -27,6 +27,7 @@
   input  logic [23:0]        snap_knee,
   input  logic [23:0]        snap_recheck,
   input  logic [15:0]        snap_fields,
+  input  logic [23:0]        snap_clip,
   input  logic               count_req,
   output logic               count_ack,
   input  logic               status_gap,
@@ -37,7 +38,7 @@
 );
 
   localparam mg_pkg::coeff_set_t RESET_SET = mg_pkg::coeff_reset(DECIM_TAPS);
-  localparam logic [31:0] ID_VALUE = 32'h4D474C01;
+  localparam logic [31:0] ID_VALUE = 32'h4D474C02;
   localparam int DECIM_USED = (DECIM_TAPS - 1) / 2 + 1;
 
   // WORD ADDRESSES
@@ -72,6 +73,7 @@
   localparam int WORD_KNEE_COUNT    = 64;
   localparam int WORD_RECHECK_COUNT = 65;
   localparam int WORD_FIELD_COUNT   = 66;
+  localparam int WORD_CLIP_COUNT    = 67;
 
   localparam int STAGED_FIRST = WORD_WIDTH;
   localparam int STAGED_LAST  = WORD_DECIM_H + 11;
@@ -434,6 +436,7 @@
   logic [23:0] knee_count;
   logic [23:0] recheck_count;
   logic [15:0] field_count;
+  logic [23:0] clip_count;
 
   assign count_capture = count_req_sync && !count_ack && !pix_in_reset;
 
@@ -461,14 +464,17 @@
       knee_count <= 24'd0;
       recheck_count <= 24'd0;
       field_count <= 16'd0;
+      clip_count <= 24'd0;
     end else if (pix_in_reset) begin
       knee_count <= 24'd0;
       recheck_count <= 24'd0;
       field_count <= 16'd0;
+      clip_count <= 24'd0;
     end else begin
       knee_count <= snap_knee;
       recheck_count <= snap_recheck;
       field_count <= snap_fields;
+      clip_count <= snap_clip;
     end
   end
 
@@ -490,6 +496,7 @@
       10'(WORD_KNEE_COUNT):    read_value = {8'd0, knee_count};
       10'(WORD_RECHECK_COUNT): read_value = {8'd0, recheck_count};
       10'(WORD_FIELD_COUNT):   read_value = {16'd0, field_count};
+      10'(WORD_CLIP_COUNT):    read_value = {8'd0, clip_count};
       default:                 ;
     endcase
   end
--- a/rtl/mugwort_gl.sv
+++ b/rtl/mugwort_gl.sv
@@ -80,6 +80,7 @@
   logic [23:0] snap_knee;
   logic [23:0] snap_recheck;
   logic [15:0] snap_fields;
+  logic [23:0] snap_clip;
   logic        count_req;
   logic        count_ack;
   logic        status_gap;
@@ -97,6 +98,8 @@
   logic        luma_line_ok;
   logic        knee_corrected;
   logic        recheck_corrected;
+  logic        clip_luma;
+  logic        clip_chroma;
   logic        s0_valid;
   logic        s0_first;
   logic        s0_last;
@@ -128,9 +131,12 @@
     .load                (load),
     .knee_corrected      (knee_corrected),
     .recheck_corrected   (recheck_corrected),
+    .clip_luma           (clip_luma),
+    .clip_chroma         (clip_chroma),
     .snap_knee           (snap_knee),
     .snap_recheck        (snap_recheck),
     .snap_fields         (snap_fields),
+    .snap_clip           (snap_clip),
     .count_req           (count_req),
     .count_ack           (count_ack),
     .status_clear        (status_clear),
@@ -542,6 +548,8 @@
     .vout_line_start  (vout_line_start),
     .vout_field_start (vout_field_start),
     .vout_field       (vout_field),
+    .clip_luma        (clip_luma),
+    .clip_chroma      (clip_chroma),
     .busy             (busy_output)
   );
 
@@ -637,6 +645,7 @@
     .snap_knee           (snap_knee),
     .snap_recheck        (snap_recheck),
     .snap_fields         (snap_fields),
+    .snap_clip           (snap_clip),
     .count_req           (count_req),
     .count_ack           (count_ack),
     .status_gap          (status_gap),
--- a/model/mg_model_pkg.sv
+++ b/model/mg_model_pkg.sv
@@ -197,13 +197,23 @@
     return {luma_code, chroma_code};
   endfunction
 
+  // samples of a pixel that the clip moves to 4 or 1019
+  function automatic int clipped_samples(input int y, input int chroma);
+    int count;
+    count = 0;
+    if (y < 4 || y > 1019) count++;
+    if (chroma + 512 < 4 || chroma + 512 > 1019) count++;
+    return count;
+  endfunction
+
   // ONE LINE
   // Both entry points stay out of line, so the model is compiled once however often it is called.
   // luma holds the W codes of the line, cb_lines/cr_lines the chroma codes of the field
   function automatic void model_line(input coeff_set_t set, input int taps, input int line,
                                      input int field, input int luma[], input int cb_lines[],
                                      input int cr_lines[], output logic [19:0] video[],
-                                     output int knee_count, output int recheck_count);
+                                     output int knee_count, output int recheck_count,
+                                     output int clip_count);
     /* verilator no_inline_task */
     int width;
     int pairs;
@@ -237,6 +247,7 @@
     video = new[width];
     knee_count = 0;
     recheck_count = 0;
+    clip_count = 0;
 
     // vertical interpolation and chroma proc amp, per pair
     for (int i = 0; i < pairs; i++) begin
@@ -274,10 +285,15 @@
 
     for (int i = 0; i < pairs; i++) begin
       int g;
+      int cb_out;
+      int cr_out;
       g = min3((i > 0) ? limit[2 * i - 1] : UNITY, limit[2 * i], limit[2 * i + 1]);
       if (g < UNITY) recheck_count += 2;
-      video[2 * i] = output_word(y_back[2 * i], scale_chroma(cb_d[i], g));
-      video[2 * i + 1] = output_word(y_back[2 * i + 1], scale_chroma(cr_d[i], g));
+      cb_out = scale_chroma(cb_d[i], g);
+      cr_out = scale_chroma(cr_d[i], g);
+      video[2 * i] = output_word(y_back[2 * i], cb_out);
+      video[2 * i + 1] = output_word(y_back[2 * i + 1], cr_out);
+      clip_count += clipped_samples(y_back[2 * i], cb_out) + clipped_samples(y_back[2 * i + 1], cr_out);
     end
   endfunction
 
@@ -287,7 +303,7 @@
   function automatic void model_field(input coeff_set_t set, input int taps, input int field,
                                       input int luma[], input int cb_lines[], input int cr_lines[],
                                       output logic [19:0] video[], output int knee_count,
-                                      output int recheck_count);
+                                      output int recheck_count, output int clip_count);
     /* verilator no_inline_task */
     int width;
     int lines;
@@ -295,6 +311,7 @@
     logic [19:0] line_video[];
     int line_knee;
     int line_recheck;
+    int line_clip;
 
     width = int'(set.width);
     lines = luma.size() / width;
@@ -302,15 +319,19 @@
     line_luma = new[width];
     knee_count = 0;
     recheck_count = 0;
+    clip_count = 0;
     for (int n = 0; n < lines; n++) begin
       for (int j = 0; j < width; j++) line_luma[j] = luma[n * width + j];
-      model_line(set, taps, n, field, line_luma, cb_lines, cr_lines, line_video, line_knee, line_recheck);
+      model_line(set, taps, n, field, line_luma, cb_lines, cr_lines, line_video, line_knee, line_recheck,
+                 line_clip);
       for (int j = 0; j < width; j++) video[n * width + j] = line_video[j];
       knee_count += line_knee;
       recheck_count += line_recheck;
+      clip_count += line_clip;
     end
     if (knee_count > COUNT_MAX) knee_count = COUNT_MAX;
     if (recheck_count > COUNT_MAX) recheck_count = COUNT_MAX;
+    if (clip_count > COUNT_MAX) clip_count = COUNT_MAX;
   endfunction
 
 endpackage
--- a/tb/mg_tb_pkg.sv
+++ b/tb/mg_tb_pkg.sv
@@ -35,8 +35,9 @@
   localparam int ADDR_KNEE_COUNT = 'h100;
   localparam int ADDR_RECHECK_COUNT = 'h104;
   localparam int ADDR_FIELD_COUNT = 'h108;
+  localparam int ADDR_CLIP_COUNT = 'h10C;
 
-  localparam logic [31:0] ID_VALUE = 32'h4D47_4C01;
+  localparam logic [31:0] ID_VALUE = 32'h4D47_4C02;
 
   localparam int STATUS_COMMIT_PENDING = 0;
   localparam int STATUS_PIX_RESET = 1;
@@ -156,6 +157,7 @@
       ADDR_KNEE_COUNT: return "KNEE_COUNT";
       ADDR_RECHECK_COUNT: return "RECHECK_COUNT";
       ADDR_FIELD_COUNT: return "FIELD_COUNT";
+      ADDR_CLIP_COUNT: return "CLIP_COUNT";
       default: return $sformatf("0x%03h", address);
     endcase
   endfunction
@@ -295,8 +297,10 @@
     logic [19:0] other_video[];
     int knee_count;
     int recheck_count;
+    int clip_count;
     int other_knee_count;
     int other_recheck_count;
+    int other_clip_count;
     bit matches_set;
     bit matches_other;
     int field_number;                // FIELD_COUNT after this field
@@ -342,8 +346,10 @@
       either = 0;
       knee_count = 0;
       recheck_count = 0;
+      clip_count = 0;
       other_knee_count = 0;
       other_recheck_count = 0;
+      other_clip_count = 0;
       matches_set = 1;
       matches_other = 1;
       field_number = 0;
@@ -521,6 +527,11 @@
       end
     endfunction
 
+    // the first pixels of the field at codes 0 and 1023, past both luma clip limits
+    function void add_clipped(video_field f, input int count);
+      for (int index = 0; index < count && index < f.luma.size(); index++) f.luma[index] = (index % 2 == 0) ? 0 : 1023;
+    endfunction
+
     function void fill_random(video_field f);
       foreach (f.luma[index]) f.luma[index] = range(0, 1023);
       foreach (f.cb[index]) begin
--- a/tb/mugwort_gl_tb.sv
+++ b/tb/mugwort_gl_tb.sv
@@ -716,12 +716,12 @@
     if (int'(active_set.width) != f.width || int'(active_set.lines) != f.lines)
       fail($sformatf("bench: field %0d is %0dx%0d but the active set is %0dx%0d",
                      f.serial, f.width, f.lines, active_set.width, active_set.lines));
-    model_field(f.set, taps, f.identity, f.luma, f.cb, f.cr, f.video, f.knee_count, f.recheck_count);
+    model_field(f.set, taps, f.identity, f.luma, f.cb, f.cr, f.video, f.knee_count, f.recheck_count, f.clip_count);
     if (either_armed) begin
       f.either = 1'b1;
       f.other_set = either_set;
       model_field(f.other_set, taps, f.identity, f.luma, f.cb, f.cr, f.other_video, f.other_knee_count,
-                  f.other_recheck_count);
+                  f.other_recheck_count, f.other_clip_count);
       either_armed = 1'b0;
     end
     f.expected = 1'b1;
@@ -853,7 +853,8 @@
     logic [31:0] data;
     int size;
     bit release_reset;
-    bit read_behind;               // a read of the same address in the write's data phase
+    bit read_behind;               // a read in the data phase of the first transfer
+    int behind_address;            // its address
     response_t response;
     bit check_value;
     logic [31:0] expected;
@@ -863,6 +864,7 @@
   int ahb_issued = 0;
   int ahb_served = 0;
   logic [31:0] ahb_read_data;
+  logic [31:0] ahb_first_data;     // the first transfer's read data when a read follows
   bit ahb_error;
   bit fab_judging = 1'b0;
 
@@ -894,13 +896,16 @@
     @(negedge clk_fab);
     live = fab_judging && rst_fab_n;
     ahb_hwdata = request.write ? request.data : stimulus.word();
-    if (request.read_behind) ahb_hwrite = 1'b0;
-    else begin
+    if (request.read_behind) begin
+      ahb_hwrite = 1'b0;
+      ahb_haddr = 12'(request.behind_address);
+    end else begin
       ahb_hsel = 1'b0;
       ahb_htrans = 2'b00;
       ahb_haddr = 12'(stimulus.word());
     end
     ahb_read_data = ahb_hrdata;
+    ahb_first_data = ahb_hrdata;
     ahb_error = 1'b0;
     if (live && $isunknown({ahb_hreadyout, ahb_hresp})) fail("X on HREADYOUT or HRESP in a data phase");
     if (ahb_hreadyout !== 1'b1) begin
@@ -917,7 +922,7 @@
       @(negedge clk_fab);
       ahb_hsel = 1'b0;
       ahb_htrans = 2'b00;
-      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) fail($sformatf("read behind a write of %s not answered OKAY", name));
+      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) fail($sformatf("read behind a transfer to %s not answered OKAY", name));
       ahb_read_data = ahb_hrdata;
     end
 
@@ -934,7 +939,7 @@
 
   task automatic ahb_request_wait(input bit write, input int address, input logic [31:0] data, input int size,
                                   input response_t response, input bit check_value, input logic [31:0] expected);
-    ahb_request = '{write, address, data, size, 1'b0, 1'b0, response, check_value, expected};
+    ahb_request = '{write, address, data, size, 1'b0, 1'b0, 0, response, check_value, expected};
     ahb_issued++;
     wait (ahb_served == ahb_issued);
   endtask
@@ -953,7 +958,7 @@
 
   // the write in the first cycle after rst_fab_n rises
   task automatic reg_write_releasing(input int address, input logic [31:0] data);
-    ahb_request = '{1'b1, address, data, 2, 1'b1, 1'b0, EXPECT_OKAY, 1'b0, 32'd0};
+    ahb_request = '{1'b1, address, data, 2, 1'b1, 1'b0, 0, EXPECT_OKAY, 1'b0, 32'd0};
     ahb_issued++;
     wait (ahb_served == ahb_issued);
     staged_set = staged_write(reset_set(taps), address, data, taps);
@@ -975,9 +980,19 @@
   // a read in the data phase of a write to the same address sees the new value
   task automatic ahb_write_then_read(input int address, input logic [31:0] data);
     staged_set = staged_write(staged_set, address, data, taps);
-    ahb_request = '{1'b1, address, data, 2, 1'b0, 1'b1, EXPECT_OKAY, 1'b1, staged_read(staged_set, address, taps)};
+    ahb_request = '{1'b1, address, data, 2, 1'b0, 1'b1, address, EXPECT_OKAY, 1'b1, staged_read(staged_set, address, taps)};
+    ahb_issued++;
+    wait (ahb_served == ahb_issued);
+  endtask
+
+  // two reads in consecutive cycles, the second in the data phase of the first
+  task automatic reg_read_pair(input int first, input int second, output logic [31:0] first_data,
+                               output logic [31:0] second_data);
+    ahb_request = '{1'b0, first, 32'd0, 2, 1'b0, 1'b1, second, EXPECT_OKAY, 1'b0, 32'd0};
     ahb_issued++;
     wait (ahb_served == ahb_issued);
+    first_data = ahb_first_data;
+    second_data = ahb_read_data;
   endtask
 
   // every staged register against the bench's copy
@@ -1021,13 +1036,16 @@
   task automatic check_counters(input video_field f);
     int knee;
     int recheck;
+    int clip;
     wait_field_out(f);
     wait_fab(40);
     knee = (f.either && !f.matches_set) ? f.other_knee_count : f.knee_count;
     recheck = (f.either && !f.matches_set) ? f.other_recheck_count : f.recheck_count;
+    clip = (f.either && !f.matches_set) ? f.other_clip_count : f.clip_count;
     reg_check(ADDR_KNEE_COUNT, 32'(knee));
     reg_check(ADDR_RECHECK_COUNT, 32'(recheck));
     reg_check(ADDR_FIELD_COUNT, 32'(f.field_number % 65536));
+    reg_check(ADDR_CLIP_COUNT, 32'(clip));
   endtask
 
   function automatic void check_either(input video_field f);
@@ -1249,6 +1267,130 @@
     if (!ended || gamut_cases.size() < 2) fail("the gamut case list could not be read or has no end marker");
   endtask
 
+  // OUTPUT CLIP
+  // A unity color path with the gamut at the ends of the code range passes
+  // chroma up to the full code range, so chroma gain carries it past the clip.
+  function automatic coeff_set_t clip_set(input coeff_set_t base);
+    coeff_set_t set;
+    set = set_geometry(base, 1024, 10);
+    set.luma_gain = 14'sd5120;
+    set.luma_offset = -11'sd16;
+    set.chroma_m00 = 14'sd6144;
+    set.chroma_m11 = 14'sd6144;
+    set.k_r_cr = 14'sd4096;
+    set.k_g_cb = 14'sd0;
+    set.k_g_cr = 14'sd0;
+    set.k_b_cb = 14'sd4096;
+    set.k_y_r = 14'sd0;
+    set.k_y_g = 14'sd4096;
+    set.k_y_b = 14'sd0;
+    set.k_cb = 14'sd4096;
+    set.k_cr = 14'sd4096;
+    set.gamut_low = 10'd0;
+    set.gamut_high = 10'd1023;
+    set.knee_start = 13'd4096;
+    set.knee_span = 13'd0;
+    set.knee_curve = 14'd0;
+    return set;
+  endfunction
+
+  // {Y, Cb, Cr} codes: luma past both limits and onto them with neutral
+  // chroma, each chroma component far past and close to both limits, and
+  // luma and chroma both clipped in one pixel
+  typedef logic [29:0] case_list_t[$];
+
+  function automatic case_list_t clip_cases();
+    case_list_t cases;
+    cases = '{{10'd0, 10'd512, 10'd512}, {10'd1023, 10'd512, 10'd512}, {10'd28, 10'd512, 10'd512},
+              {10'd29, 10'd512, 10'd512}, {10'd841, 10'd512, 10'd512}, {10'd842, 10'd512, 10'd512},
+              {10'd634, 10'd0, 10'd512}, {10'd234, 10'd1023, 10'd512}, {10'd634, 10'd512, 10'd0},
+              {10'd234, 10'd512, 10'd1023}, {10'd1023, 10'd0, 10'd512}, {10'd0, 10'd1023, 10'd512},
+              {10'd1023, 10'd512, 10'd0}, {10'd0, 10'd512, 10'd1023}};
+    for (int k = 0; k < 4; k++) begin
+      cases.push_back({10'd480, 10'(171 + k), 10'd512});
+      cases.push_back({10'd480, 10'd512, 10'(171 + k)});
+      cases.push_back({10'd380, 10'(848 + k), 10'd512});
+      cases.push_back({10'd380, 10'd512, 10'(848 + k)});
+    end
+    return cases;
+  endfunction
+
+  // The clip field must clip and must show codes 4 and 1019 in luma and
+  // chroma, or a change of the cases could leave a limit untested.
+  function automatic void check_clip_reach(input video_field f);
+    logic [3:0] seen;
+    seen = '0;
+    foreach (f.video[index]) begin
+      if (f.video[index][19:10] == 10'd4) seen[0] = 1'b1;
+      if (f.video[index][19:10] == 10'd1019) seen[1] = 1'b1;
+      if (f.video[index][9:0] == 10'd4) seen[2] = 1'b1;
+      if (f.video[index][9:0] == 10'd1019) seen[3] = 1'b1;
+    end
+    if (f.clip_count == 0 || seen != 4'b1111)
+      fail($sformatf("bench: the clip field has %0d clipped samples and limit codes %b", f.clip_count, seen));
+  endfunction
+
+  // CLIPS AT THE FIELD EDGES
+  // a luma ramp that the clip set passes, with one clipped pixel
+  function automatic video_field edge_field(input int identity, input bit at_end);
+    video_field f;
+    f = make_field(64, 10, identity);
+    foreach (f.luma[k]) f.luma[k] = 200 + 8 * (k % 64) + 10 * (k / 64);
+    foreach (f.cb[k]) begin
+      f.cb[k] = 512;
+      f.cr[k] = 512;
+    end
+    if (at_end) f.luma[f.luma.size() - 1] = 1023;
+    else f.luma[0] = 0;
+    return f;
+  endfunction
+
+  function automatic bit at_limit(input logic [9:0] code);
+    return code == 10'd4 || code == 10'd1019;
+  endfunction
+
+  // the model clips the luma of that pixel and nothing else
+  function automatic void check_edge_clip(input video_field f, input int index);
+    int others;
+    others = 0;
+    foreach (f.video[k])
+      if (k != index) others += int'(at_limit(f.video[k][19:10])) + int'(at_limit(f.video[k][9:0]));
+    if (f.clip_count != 1 || others != 0 || !at_limit(f.video[index][19:10]) || at_limit(f.video[index][9:0]))
+      fail($sformatf("bench: field %0d has %0d clipped samples and %0d limit codes outside pixel %0d",
+                     f.serial, f.clip_count, others, index));
+  endfunction
+
+  // The last pixel's clip flag reaches the snapshot in the last cycle of the
+  // drain, with no cycle to spare. Both counts are checked against 1 as well
+  // as against the model, so that a model fault cannot hide a design fault.
+  task automatic clip_at_field_edges(input coeff_set_t base);
+    video_field last;
+    video_field first;
+    longint wait_cycles;
+    write_set(set_geometry(clip_set(base), 64, 10), 1'b0);
+    commit_stopped();
+    last = edge_field(0, 1'b1);
+    first = edge_field(1, 1'b0);
+    queue_field(last);
+    queue_field(first);
+    allow_all();
+
+    check_counters(last);
+    reg_check(ADDR_CLIP_COUNT, 32'd1);
+    check_edge_clip(last, last.video.size() - 1);
+    check_counters(first);
+    reg_check(ADDR_CLIP_COUNT, 32'd1);
+    check_edge_clip(first, 0);
+
+    // the next field start is offered from the cycle after the last pixel
+    wait_cycles = first.start_cycle - last.line_done_cycle[last.lines - 1];
+    $display("clip edges: field %0d started %0d cycles after the last pixel of field %0d", first.serial, wait_cycles,
+             last.serial);
+    if (wait_cycles > latency + READY_SLACK)
+      fail($sformatf("bench: field %0d started %0d cycles after the last pixel of field %0d, not back to back",
+                     first.serial, wait_cycles, last.serial));
+  endtask
+
   task automatic gamut_field(input coeff_set_t set, input video_field f);
     write_set(set, 1'b0);
     commit_stopped();
@@ -1262,6 +1404,9 @@
     load_cases();
     base = set_geometry(staged_set, 1024, 10);
 
+    // one clipped sample on each side of a field boundary, back to back
+    clip_at_field_edges(base);
+
     // the cases at unity proc amp, then rotated by 45 degrees with more gain
     f = make_field(1024, 10, 0);
     stimulus.fill_cases(f, gamut_cases, 0);
@@ -1308,6 +1453,15 @@
     gamut_field(set, random_field(640, 10, 0));
     set = stimulus.set_random(set_geometry(base, 640, 10), taps, 1'b0);
     gamut_field(set, random_field(640, 10, 1));
+
+    // the output clip at both ends of luma and chroma, then a field that clips nothing
+    f = make_field(1024, 10, 0);
+    stimulus.fill_cases(f, clip_cases(), 0);
+    gamut_field(clip_set(base), f);
+    check_clip_reach(f);
+    f = natural_field(1024, 10, 1, 20);
+    gamut_field(base, f);
+    if (f.clip_count != 0) fail($sformatf("bench: the field meant to clip nothing has %0d clipped samples", f.clip_count));
   endtask
 
   // GAPS
@@ -1384,13 +1538,16 @@
       reg_check(address, 32'd0);
     end
     for (int address = 'h0F0; address < 'h200; address += 'h14) begin
-      if (address >= ADDR_KNEE_COUNT && address <= ADDR_FIELD_COUNT) continue;
+      if (address >= ADDR_KNEE_COUNT && address <= ADDR_CLIP_COUNT) continue;
       reg_write(address, 32'hA5A5_5A5A);
       reg_check(address, 32'd0);
     end
     reg_write(ADDR_KNEE_COUNT, 32'hFFFF_FFFF);
     reg_check(ADDR_KNEE_COUNT, 32'd0);
+    reg_write(ADDR_CLIP_COUNT, 32'hFFFF_FFFF);
+    reg_check(ADDR_CLIP_COUNT, 32'd0);
     reg_check(ADDR_FIELD_COUNT, 32'd0);
+    reg_check(ADDR_CLIP_COUNT + 4, 32'd0);
 
     // every staged register with random data and its complement
     for (int round = 0; round < 2; round++)
@@ -1471,6 +1628,72 @@
     check_counters(during[0]);
     check_counters(during[1]);
     wait_status_clear(STATUS_COMMIT_PENDING, 10);
+
+    counter_read_sweep();
+  endtask
+
+  // COUNTERS AGAINST READS
+  // Pairs of reads in consecutive cycles, CLIP_COUNT against each other
+  // counter in both orders, run over the clk_fab cycle that writes a field's
+  // snapshot. They start half a fabric period later in each step, so that
+  // the write falls on each read and between the two reads of each pair in
+  // some step. A read returns the old or the new value, and once one counter
+  // shows the new snapshot no later read may show an old one. A skew of one
+  // cycle between two counters cannot be seen from one AHB port.
+  task automatic counter_read_sweep();
+    int address[4];
+    int order[12];
+    logic [31:0] old_value[4];
+    logic [31:0] new_value[4];
+    logic [31:0] value[2];
+    video_field previous;
+    video_field g;
+    bit updated;
+    bit seen_old;
+    real start;
+    int which;
+    address = '{ADDR_CLIP_COUNT, ADDR_KNEE_COUNT, ADDR_RECHECK_COUNT, ADDR_FIELD_COUNT};
+    order = '{0, 1, 1, 0, 0, 2, 2, 0, 0, 3, 3, 0};
+    write_set(set_geometry(reset_set(taps), 16, 10), 1'b0);
+    commit_stopped();
+    previous = natural_field(16, 10, 0, 0);
+    run_field(previous);
+    for (int step = 0; step < 36; step++) begin
+      // one clipped pixel more than in the field before
+      g = natural_field(16, 10, step % 2, 0);
+      stimulus.add_clipped(g, step + 1);
+      queue_field(g);
+      hold_after(g);
+      while (!g.complete) @(negedge clk_pix);
+      old_value = '{32'(previous.clip_count), 32'(previous.knee_count), 32'(previous.recheck_count),
+                    32'(previous.field_number % 65536)};
+      new_value = '{32'(g.clip_count), 32'(g.knee_count), 32'(g.recheck_count), 32'(g.field_number % 65536)};
+      if (old_value[0] == new_value[0]) fail("bench: two fields in a row with the same clip count");
+      start = g.last_accept_ns + latency * pix_period_ns;
+      delay_until(start + (step - 38) * FAB_PERIOD_NS * 0.5);
+      updated = 1'b0;
+      seen_old = 1'b0;
+      for (int pair = 0; pair < 8; pair++) begin
+        reg_read_pair(address[order[2 * (pair % 6)]], address[order[2 * (pair % 6) + 1]], value[0], value[1]);
+        for (int k = 0; k < 2; k++) begin
+          which = order[2 * (pair % 6) + k];
+          if (value[k] === new_value[which] && new_value[which] != old_value[which]) begin
+            updated = 1'b1;
+          end else if (value[k] === old_value[which] && new_value[which] != old_value[which]) begin
+            seen_old = 1'b1;
+            if (updated)
+              fail($sformatf("%s reads its value before the snapshot of field %0d after another counter showed the new one",
+                             register_name(address[which]), g.serial));
+          end else if (value[k] !== new_value[which]) begin
+            fail($sformatf("%s reads %0d, neither %0d before the snapshot of field %0d nor %0d after it",
+                           register_name(address[which]), value[k], old_value[which], g.serial, new_value[which]));
+          end
+        end
+      end
+      if (!updated) fail($sformatf("the snapshot of field %0d was not seen in 24 fabric cycles", g.serial));
+      if (!seen_old) fail("bench: the counter reads started after the snapshot");
+      previous = g;
+    end
   endtask
 
   // PIXEL RESET
@@ -1487,6 +1710,7 @@
     commit_stopped();
     f = natural_field(1280, 10, 0, 20);
     cut = natural_field(1280, 10, 1, 20);
+    stimulus.add_clipped(cut, 16);
     queue_field(f);
     queue_field(cut);
     allow_all();
@@ -1656,6 +1880,7 @@
     logic [31:0] knee;
     logic [31:0] recheck;
     logic [31:0] count;
+    logic [31:0] clip;
     logic [31:0] unused;
     bit error;
     real start;
@@ -1717,6 +1942,7 @@
     // the reset swept over a counter transfer: the counters are one whole snapshot
     for (int step = 0; step < 16; step++) begin
       g = random_field(32, 10, 0);
+      stimulus.add_clipped(g, step + 3);
       queue_field(g);
       hold_after(g);
       while (!g.complete) @(negedge clk_pix);
@@ -1731,10 +1957,13 @@
       reg_read(ADDR_KNEE_COUNT, knee);
       reg_read(ADDR_RECHECK_COUNT, recheck);
       reg_read(ADDR_FIELD_COUNT, count);
-      if ({knee, recheck, count} != '0 && {knee, recheck, count} != {32'(g.knee_count), 32'(g.recheck_count), 32'(g.field_number)})
-        fail($sformatf("counters %0d %0d %0d after a fabric reset are neither zero nor the snapshot %0d %0d %0d",
-                       knee, recheck, count, g.knee_count, g.recheck_count, g.field_number));
+      reg_read(ADDR_CLIP_COUNT, clip);
+      if ({knee, recheck, count, clip} != '0
+          && {knee, recheck, count, clip} != {32'(g.knee_count), 32'(g.recheck_count), 32'(g.field_number), 32'(g.clip_count)})
+        fail($sformatf("counters %0d %0d %0d %0d after a fabric reset are neither zero nor the snapshot %0d %0d %0d %0d",
+                       knee, recheck, count, clip, g.knee_count, g.recheck_count, g.field_number, g.clip_count));
       last_field = random_field(32, 10, 1);
+      stimulus.add_clipped(last_field, 1);
       run_field(last_field);
     end
 
@@ -1750,6 +1979,7 @@
     logic [31:0] knee;
     logic [31:0] recheck;
     logic [31:0] count;
+    logic [31:0] clip;
     logic [31:0] unused;
     bit error;
     real start;
@@ -1812,6 +2042,7 @@
     run_field(previous);
     for (int step = 0; step < 10; step++) begin
       g = random_field(32, 10, 0);
+      stimulus.add_clipped(g, step + 3);
       queue_field(g);
       hold_after(g);
       while (!g.complete) @(negedge clk_pix);
@@ -1822,14 +2053,18 @@
       reg_read(ADDR_KNEE_COUNT, knee);
       reg_read(ADDR_RECHECK_COUNT, recheck);
       reg_read(ADDR_FIELD_COUNT, count);
+      reg_read(ADDR_CLIP_COUNT, clip);
       // a pixel reset may clear them, since FIELD_COUNT counts from the pixel reset
-      if ({knee, recheck, count} != {32'(g.knee_count), 32'(g.recheck_count), 32'(g.field_number)}
-          && {knee, recheck, count} != {32'(previous.knee_count), 32'(previous.recheck_count), 32'(previous.field_number)}
-          && {knee, recheck, count} != '0)
-        fail($sformatf("counters %0d %0d %0d after a pixel reset are neither zero nor a whole snapshot", knee, recheck, count));
+      if ({knee, recheck, count, clip} != {32'(g.knee_count), 32'(g.recheck_count), 32'(g.field_number), 32'(g.clip_count)}
+          && {knee, recheck, count, clip}
+             != {32'(previous.knee_count), 32'(previous.recheck_count), 32'(previous.field_number), 32'(previous.clip_count)}
+          && {knee, recheck, count, clip} != '0)
+        fail($sformatf("counters %0d %0d %0d %0d after a pixel reset are neither zero nor a whole snapshot",
+                       knee, recheck, count, clip));
       wait_status_clear(STATUS_PIX_RESET, 10);
       commit_stopped();
       previous = random_field(32, 10, 1);
+      stimulus.add_clipped(previous, 1);
       run_field(previous);
     end
 
