--- a/tb/mg_tb_pkg.sv
+++ b/tb/mg_tb_pkg.sv
@@ -30,6 +30,7 @@
   localparam int ADDR_K_Y_B = 'h05C;
   localparam int ADDR_K_CB = 'h060;
   localparam int ADDR_K_CR = 'h064;
+  localparam int ADDR_LEGALIZE = 'h068;
   localparam int ADDR_VINTERP = 'h080;
   localparam int ADDR_DECIM_H = 'h0C0;
   localparam int ADDR_KNEE_COUNT = 'h100;
@@ -37,7 +38,7 @@
   localparam int ADDR_FIELD_COUNT = 'h108;
   localparam int ADDR_CLIP_COUNT = 'h10C;
 
-  localparam logic [31:0] ID_VALUE = 32'h4D47_4C02;
+  localparam logic [31:0] ID_VALUE = 32'h4D47_4C03;
 
   localparam int STATUS_COMMIT_PENDING = 0;
   localparam int STATUS_PIX_RESET = 1;
@@ -154,6 +155,7 @@
       ADDR_PARAMS: return "PARAMS";
       ADDR_WIDTH: return "WIDTH";
       ADDR_LINES: return "LINES";
+      ADDR_LEGALIZE: return "LEGALIZE";
       ADDR_KNEE_COUNT: return "KNEE_COUNT";
       ADDR_RECHECK_COUNT: return "RECHECK_COUNT";
       ADDR_FIELD_COUNT: return "FIELD_COUNT";
@@ -291,8 +293,10 @@
     // expectation, fixed when the field-start pixel is accepted
     bit expected;
     coeff_set_t set;
+    logic [1:0] legalize;            // LEGALIZE of the set
     bit either;                      // a second set is allowed as a whole
     coeff_set_t other_set;
+    logic [1:0] other_legalize;
     logic [19:0] video[];
     logic [19:0] other_video[];
     int knee_count;
@@ -343,7 +347,9 @@
       chroma_junk = 0;
       chroma_timing = CHROMA_EARLY;
       expected = 0;
+      legalize = 2'b00;
       either = 0;
+      other_legalize = 2'b00;
       knee_count = 0;
       recheck_count = 0;
       clip_count = 0;
--- a/tb/mugwort_gl_tb.sv
+++ b/tb/mugwort_gl_tb.sv
@@ -151,6 +151,10 @@
   bit commit_armed = 1'b0;
   coeff_set_t either_set;          // the next field may use this set instead, as a whole
   bit either_armed = 1'b0;
+  legalize_t staged_legalize = '0; // LEGALIZE, kept beside each of the sets above
+  legalize_t active_legalize = '0;
+  legalize_t armed_legalize = '0;
+  legalize_t either_legalize = '0;
 
   // FIELDS AND STREAMS
   video_field fields[$];
@@ -329,6 +333,7 @@
     commit_armed = 1'b0;
     either_armed = 1'b0;
     active_set = reset_set(taps);
+    active_legalize = '0;
     reads_due.delete();
     write_due.due = 1'b0;
     write_following.due = 1'b0;
@@ -707,21 +712,25 @@
   function automatic void field_start_accepted(video_field f);
     if (commit_armed) begin
       active_set = armed_set;
+      active_legalize = armed_legalize;
       commit_armed = 1'b0;
     end
     f.started = 1'b1;
     f.start_cycle = pix_cycle;
     luma_started = f.serial;
     f.set = active_set;
+    f.legalize = active_legalize;
     if (int'(active_set.width) != f.width || int'(active_set.lines) != f.lines)
       fail($sformatf("bench: field %0d is %0dx%0d but the active set is %0dx%0d",
                      f.serial, f.width, f.lines, active_set.width, active_set.lines));
-    model_field(f.set, taps, f.identity, f.luma, f.cb, f.cr, f.video, f.knee_count, f.recheck_count, f.clip_count);
+    model_field(f.set, f.legalize, taps, f.identity, f.luma, f.cb, f.cr, f.video, f.knee_count, f.recheck_count,
+                f.clip_count);
     if (either_armed) begin
       f.either = 1'b1;
       f.other_set = either_set;
-      model_field(f.other_set, taps, f.identity, f.luma, f.cb, f.cr, f.other_video, f.other_knee_count,
-                  f.other_recheck_count, f.other_clip_count);
+      f.other_legalize = either_legalize;
+      model_field(f.other_set, f.other_legalize, taps, f.identity, f.luma, f.cb, f.cr, f.other_video,
+                  f.other_knee_count, f.other_recheck_count, f.other_clip_count);
       either_armed = 1'b0;
     end
     f.expected = 1'b1;
@@ -951,9 +960,26 @@
     error = ahb_error;
   endtask
 
+  // STAGED REGISTERS
+  // LEGALIZE is kept beside the coefficient set, so these stand for staged_read and staged_write.
+  function automatic logic [31:0] staged_value(input int address);
+    if (address == ADDR_LEGALIZE) return 32'(staged_legalize);
+    return staged_read(staged_set, address, taps);
+  endfunction
+
+  function automatic void staged_written(input int address, input logic [31:0] data);
+    if (address == ADDR_LEGALIZE) staged_legalize = data[1:0];
+    else if (is_staged(address, taps)) staged_set = staged_write(staged_set, address, data, taps);
+  endfunction
+
+  function automatic void staged_cleared();
+    staged_set = reset_set(taps);
+    staged_legalize = '0;
+  endfunction
+
   task automatic reg_write(input int address, input logic [31:0] data);
     ahb_request_wait(1'b1, address, data, 2, EXPECT_OKAY, 1'b0, 32'd0);
-    if (!ahb_error && is_staged(address, taps)) staged_set = staged_write(staged_set, address, data, taps);
+    if (!ahb_error) staged_written(address, data);
   endtask
 
   // the write in the first cycle after rst_fab_n rises
@@ -961,7 +987,8 @@
     ahb_request = '{1'b1, address, data, 2, 1'b1, 1'b0, 0, EXPECT_OKAY, 1'b0, 32'd0};
     ahb_issued++;
     wait (ahb_served == ahb_issued);
-    staged_set = staged_write(reset_set(taps), address, data, taps);
+    staged_cleared();
+    staged_written(address, data);
   endtask
 
   task automatic reg_write_refused(input int address, input logic [31:0] data);
@@ -979,8 +1006,8 @@
 
   // a read in the data phase of a write to the same address sees the new value
   task automatic ahb_write_then_read(input int address, input logic [31:0] data);
-    staged_set = staged_write(staged_set, address, data, taps);
-    ahb_request = '{1'b1, address, data, 2, 1'b0, 1'b1, address, EXPECT_OKAY, 1'b1, staged_read(staged_set, address, taps)};
+    staged_written(address, data);
+    ahb_request = '{1'b1, address, data, 2, 1'b0, 1'b1, address, EXPECT_OKAY, 1'b1, staged_value(address)};
     ahb_issued++;
     wait (ahb_served == ahb_issued);
   endtask
@@ -996,9 +1023,14 @@
   endtask
 
   // every staged register against the bench's copy
+  // Only the legalize tests read LEGALIZE here. The locked runs keep release 4.0's register traffic, and
+  // with it the stimulus and the workload's power.
+  bit legalize_checked = 1'b0;
+
   task automatic check_staged();
     for (int address = STAGED_FIRST; address <= STAGED_LAST; address += 4)
       if (is_staged(address, taps)) reg_check(address, staged_read(staged_set, address, taps));
+    if (legalize_checked) reg_check(ADDR_LEGALIZE, staged_value(ADDR_LEGALIZE));
   endtask
 
   task automatic write_set(input coeff_set_t set, input bit every);
@@ -1021,6 +1053,7 @@
     reg_write(ADDR_CONTROL, 32'd1);
     wait_status_clear(STATUS_COMMIT_PENDING, 40);
     active_set = staged_set;
+    active_legalize = staged_legalize;
   endtask
 
   // during a field the commit is taken when the field has drained
@@ -1029,6 +1062,7 @@
     reg_write(ADDR_CONTROL, 32'd1);
     if (!f.started || f.complete) fail("bench: the commit meant for the middle of a field came outside it");
     armed_set = staged_set;
+    armed_legalize = staged_legalize;
     commit_armed = 1'b1;
   endtask
 
@@ -1084,7 +1118,7 @@
     fabric_reset_hold();
     @(negedge clk_fab);
     rst_fab_n = 1'b1;
-    staged_set = reset_set(taps);
+    staged_cleared();
   endtask
 
   task automatic delay_until(input real time_ns);
@@ -1110,7 +1144,7 @@
     if (params_value[31:5] != 0 || taps < 11 || taps > 23 || taps % 2 == 0)
       fail($sformatf("PARAMS reads %08h, not an odd tap count from 11 to 23", params_value));
     latency = expected_latency(taps);
-    staged_set = reset_set(taps);
+    staged_cleared();
     active_set = reset_set(taps);
     reg_check(ADDR_ID, ID_VALUE);
     wait_status_clear(STATUS_PIX_RESET, 10);
@@ -1523,7 +1557,9 @@
     logic [31:0] unused;
     bit error;
     coeff_set_t saved;
+    legalize_t saved_legalize;
     saved = staged_set;
+    saved_legalize = staged_legalize;
 
     // read-only, unmapped and unused bits
     reg_write(ADDR_ID, 32'hFFFF_FFFF);
@@ -1533,7 +1569,7 @@
     reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
     reg_check(ADDR_STATUS, 32'd0);
     reg_check(ADDR_CONTROL, 32'd0);
-    for (int address = 'h068; address < 'h080; address += 4) begin
+    for (int address = 'h06C; address < 'h080; address += 4) begin
       reg_write(address, 32'hFFFF_FFFF);
       reg_check(address, 32'd0);
     end
@@ -1552,9 +1588,9 @@
     // every staged register with random data and its complement
     for (int round = 0; round < 2; round++)
       for (int address = STAGED_FIRST; address <= STAGED_LAST; address += 4) begin
-        value = (round == 0) ? stimulus.word() : ~staged_read(staged_set, address, taps);
+        value = (round == 0) ? stimulus.word() : ~staged_value(address);
         reg_write(address, value);
-        reg_check(address, staged_read(staged_set, address, taps));
+        reg_check(address, staged_value(address));
       end
 
     // a read right behind a write to the same address sees the new value
@@ -1579,6 +1615,7 @@
     reg_check(ADDR_CHROMA_M01, value);
 
     write_set(saved, 1'b1);
+    reg_write(ADDR_LEGALIZE, 32'(saved_legalize));
     check_staged();
   endtask
 
@@ -1599,6 +1636,7 @@
     do reg_read(ADDR_STATUS, status); while (status[STATUS_COMMIT_PENDING]);
     reg_write(ADDR_K_Y_R, 32'd900);
     active_set = set;
+    active_legalize = staged_legalize;
     reg_check(ADDR_LUMA_GAIN, staged_read(set, ADDR_LUMA_GAIN, taps));
     reg_check(ADDR_CONTROL, 32'd0);
     run_field(random_field(640, 10, 0));
@@ -1839,7 +1877,7 @@
       if (fabric) begin
         @(negedge clk_fab);
         rst_fab_n = 1'b1;
-        staged_set = reset_set(taps);
+        staged_cleared();
         clear_toggle = 1'b0;
       end else if (!error) begin
         clear_toggle = !clear_toggle;
@@ -1926,7 +1964,7 @@
       join
       @(negedge clk_fab);
       rst_fab_n = 1'b1;
-      staged_set = reset_set(taps);
+      staged_cleared();
       wait_status_clear(STATUS_COMMIT_PENDING, 10);
       if (outcome == OUTCOME_NEW) active_set = new_set;
       if (outcome == OUTCOME_EITHER) begin
@@ -1951,7 +1989,7 @@
       fabric_reset_hold();
       @(negedge clk_fab);
       rst_fab_n = 1'b1;
-      staged_set = reset_set(taps);
+      staged_cleared();
       wait_field_out(g);
       wait_fab(40);
       reg_read(ADDR_KNEE_COUNT, knee);
@@ -2210,6 +2248,268 @@
     run_field(natural_field(640, 10, 1, 20));
   endtask
 
+  // LEGALIZE
+  // A proc amp gain of 2 at 45 degrees of hue: on flat Cb 0 and Cr 1023 at luma 264, B
+  // saturates at -2048 and so does B - Y, so the bypassed knee gives B = -1784, not -2048.
+  localparam logic [29:0] WIDE_CASE = {10'd264, 10'd0, 10'd1023};
+
+  function automatic coeff_set_t wide_set(input coeff_set_t base);
+    coeff_set_t set;
+    set = base;
+    set.chroma_m00 = 14'sd5793;
+    set.chroma_m01 = -14'sd5793;
+    set.chroma_m10 = 14'sd5793;
+    set.chroma_m11 = 14'sd5793;
+    return set;
+  endfunction
+
+  // the model against the worked example, so that the bench cannot agree with a wrong model
+  function automatic void check_wide_case(input coeff_set_t set);
+    int cb_p;
+    int cr_p;
+    int rgb[3];
+    int bent[3];
+    procamp_chroma(int'(WIDE_CASE[19:10]) - 512, int'(WIDE_CASE[9:0]) - 512, set, cb_p, cr_p);
+    ycc_to_rgb(procamp_luma(int'(WIDE_CASE[29:20]), set), cb_p, cr_p, set, rgb);
+    void'(knee(int'(WIDE_CASE[29:20]), rgb, set, 1'b1, bent));
+    if (rgb[2] != -2048 || bent[2] != -1784)
+      fail($sformatf("bench: the wide case gives B %0d and %0d through the bypassed knee, not -2048 and -1784",
+                     rgb[2], bent[2]));
+  endfunction
+
+  // whether the field's video would differ under another LEGALIZE
+  function automatic bit legalize_matters(input video_field f, input legalize_t other);
+    logic [19:0] video[];
+    int knee_count;
+    int recheck_count;
+    int clip_count;
+    model_field(f.set, other, taps, f.identity, f.luma, f.cb, f.cr, video, knee_count, recheck_count, clip_count);
+    return video != f.video;
+  endfunction
+
+  // a pixel of the field that would leave otherwise under another LEGALIZE
+  function automatic bit pixel_matters(input video_field f, input legalize_t other, input int index);
+    logic [19:0] video[];
+    int knee_count;
+    int recheck_count;
+    int clip_count;
+    model_field(f.set, other, taps, f.identity, f.luma, f.cb, f.cr, video, knee_count, recheck_count, clip_count);
+    return video[index] != f.video[index];
+  endfunction
+
+  task automatic legalize_register();
+    logic [31:0] data[8];
+    video_field f;
+    data = '{32'hFFFF_FFFF, 32'hFFFF_FFFC, 32'h0000_0001, 32'h0000_0002, 32'h8000_0003, 32'h0000_0000,
+             stimulus.word(), stimulus.word()};
+
+    // the reset value, then the two bits and nothing else
+    reg_check(ADDR_ID, 32'h4D47_4C03);
+    reg_check(ADDR_LEGALIZE, staged_value(ADDR_LEGALIZE));
+    foreach (data[k]) begin
+      reg_write(ADDR_LEGALIZE, data[k]);
+      reg_check(ADDR_LEGALIZE, {30'd0, data[k][1:0]});
+    end
+    ahb_write_then_read(ADDR_LEGALIZE, 32'h0000_0002);
+    ahb_write_then_read(ADDR_LEGALIZE, 32'hFFFF_FFFD);
+    reg_write(ADDR_K_CR, 32'hFFFF_FFFF);
+    reg_write(ADDR_LEGALIZE + 4, 32'hFFFF_FFFF);
+    check_staged();
+    reg_check(ADDR_LEGALIZE + 4, 32'd0);
+
+    // cleared by the fabric reset
+    reg_write(ADDR_LEGALIZE, 32'd3);
+    fabric_reset_now();
+    check_staged();
+    reg_check(ADDR_LEGALIZE, 32'd0);
+
+    // refused while a commit on the stopped channel is pending
+    write_set(set_geometry(staged_set, 64, 10), 1'b0);
+    reg_write(ADDR_LEGALIZE, 32'd1);
+    reg_write(ADDR_CONTROL, 32'd1);
+    reg_write_refused(ADDR_LEGALIZE, 32'd2);
+    wait_status_clear(STATUS_COMMIT_PENDING, 40);
+    active_set = staged_set;
+    active_legalize = staged_legalize;
+    reg_check(ADDR_LEGALIZE, 32'd1);
+    run_field(random_field(64, 10, 0));
+
+    // the pixel reset returns both active bits to 0, with the staged ones kept
+    reg_write(ADDR_LEGALIZE, 32'd3);
+    commit_stopped();
+    pix_drive_point();
+    pixel_reset_now();
+    wait_status_clear(STATUS_PIX_RESET, 10);
+    f = reset_geometry_field(2);
+    queue_field(f);
+    allow_all();
+    wait_field_out(f);
+    if (!legalize_matters(f, 2'b11)) fail($sformatf("bench: field %0d would leave the same with LEGALIZE 3", f.serial));
+    pix_drive_point();
+    pixel_reset_now();
+    wait_status_clear(STATUS_PIX_RESET, 10);
+    reg_check(ADDR_LEGALIZE, 32'd3);
+  endtask
+
+  // each bit alone and both, on the gamut cases and the wide case
+  task automatic legalize_cases();
+    coeff_set_t base;
+    coeff_set_t sets[2];
+    logic [29:0] cases[$];
+    video_field f;
+    legalize_t legalize;
+    load_cases();
+    cases = gamut_cases;
+    cases.push_back(WIDE_CASE);
+    base = set_geometry(reset_set(taps), 1024, 10);
+    sets[0] = base;
+    sets[1] = wide_set(base);
+    check_wide_case(sets[1]);
+    foreach (sets[k])
+      for (int bits = 1; bits < 4; bits++) begin
+        legalize = legalize_t'(bits);
+        write_set(sets[k], 1'b0);
+        reg_write(ADDR_LEGALIZE, 32'(bits));
+        commit_stopped();
+        f = make_field(1024, 10, bits % 2);
+        stimulus.fill_cases(f, cases, 5 * k);
+        run_field(f);
+        if (legalize.knee_bypass) reg_check(ADDR_KNEE_COUNT, 32'd0);
+        if (legalize.recheck_bypass) reg_check(ADDR_RECHECK_COUNT, 32'd0);
+        if (!legalize_matters(f, '0) || !legalize_matters(f, legalize ^ 2'b01)
+            || !legalize_matters(f, legalize ^ 2'b10))
+          fail($sformatf("bench: field %0d would leave the same with another LEGALIZE", f.serial));
+      end
+  endtask
+
+  // A fabric reset asserted in each pixel cycle from the address phase of a commit until well
+  // after its take. The old and the new set differ in LEGALIZE as well, and the new LEGALIZE is
+  // never 0, so that a bit cleared early beside the new coefficients shows as a mix.
+  task automatic legalize_reset_sweep();
+    coeff_set_t old_set;
+    coeff_set_t new_set;
+    legalize_t old_legalize;
+    legalize_t new_legalize;
+    video_field g;
+    logic [31:0] unused;
+    bit error;
+    real asserted;
+    sweep_outcome_t outcome;
+    old_set = set_geometry(reset_set(taps), 32, 10);
+    for (int step = 0; step < 18; step++) begin
+      new_legalize = legalize_t'(1 + step % 3);
+      old_legalize = legalize_t'((int'(new_legalize) + 1 + (step / 3) % 3) % 4);
+      write_set(old_set, 1'b1);
+      reg_write(ADDR_LEGALIZE, 32'(old_legalize));
+      commit_stopped();
+
+      asserted = step * pix_period_ns + 1.3;
+      outcome = sweep_outcome(asserted);
+      new_set = stimulus.set_variant(old_set, taps);
+      if (outcome != OUTCOME_EITHER) new_set = set_geometry(new_set, 64, 12);
+      write_set(new_set, 1'b1);
+      reg_write(ADDR_LEGALIZE, 32'(new_legalize));
+      fork
+        ahb_access(1'b1, ADDR_CONTROL, 32'd1, 2, unused, error);
+        begin
+          @(negedge clk_fab);
+          #(asserted);
+          fabric_reset_hold();
+        end
+      join
+      @(negedge clk_fab);
+      rst_fab_n = 1'b1;
+      staged_cleared();
+      wait_status_clear(STATUS_COMMIT_PENDING, 10);
+      if (outcome == OUTCOME_NEW) begin
+        active_set = new_set;
+        active_legalize = new_legalize;
+      end
+      if (outcome == OUTCOME_EITHER) begin
+        either_set = new_set;
+        either_legalize = new_legalize;
+        either_armed = 1'b1;
+      end
+      g = random_field(int'(active_set.width), int'(active_set.lines), step % 2);
+      run_field(g);
+      if (!legalize_matters(g, (outcome == OUTCOME_NEW) ? old_legalize : new_legalize))
+        fail($sformatf("bench: field %0d would leave the same with the other LEGALIZE", g.serial));
+
+      // the cleared staged set, committed with only its geometry written
+      reg_check(ADDR_LEGALIZE, 32'd0);
+      write_set(set_geometry(staged_set, 32, 10), 1'b0);
+      commit_stopped();
+      g = random_field(32, 10, 0);
+      run_field(g);
+      if (!legalize_matters(g, new_legalize))
+        fail($sformatf("bench: field %0d would leave the same with LEGALIZE %0d", g.serial, new_legalize));
+    end
+  endtask
+
+  // Bypass changes at commits in back-to-back traffic. Every line begins and ends with a
+  // saturated patch, so the last pixel of each field and the first of the next are out of
+  // gamut and leave otherwise under the other setting.
+  function automatic video_field edged_field(input int identity);
+    video_field f;
+    int pairs;
+    f = natural_field(128, 10, identity, 20);
+    pairs = 64;
+    for (int n = 0; n < 10; n++)
+      for (int x = 0; x < 8; x++) begin
+        f.luma[n * 128 + x] = 264;
+        f.luma[n * 128 + 120 + x] = 700;
+      end
+    for (int j = 0; j < 5; j++)
+      for (int i = 0; i < 4; i++) begin
+        f.cb[j * pairs + i] = 0;
+        f.cr[j * pairs + i] = 1023;
+        f.cb[j * pairs + 60 + i] = 1023;
+        f.cr[j * pairs + 60 + i] = 0;
+      end
+    return f;
+  endfunction
+
+  task automatic legalize_in_traffic();
+    localparam int FIELDS = 7;
+    legalize_t settings[FIELDS];
+    video_field f[FIELDS];
+    settings = '{2'b00, 2'b11, 2'b01, 2'b11, 2'b10, 2'b11, 2'b00};
+    write_set(set_geometry(reset_set(taps), 128, 10), 1'b0);
+    reg_write(ADDR_LEGALIZE, 32'(settings[0]));
+    commit_stopped();
+    for (int k = 0; k < FIELDS; k++) begin
+      f[k] = edged_field(k % 2);
+      queue_field(f[k]);
+    end
+    allow_all();
+
+    // the staged bits change well before the commit, which a field in progress must not see
+    for (int k = 0; k + 1 < FIELDS; k++) begin
+      wait_lines_done(f[k], 1);
+      reg_write(ADDR_LEGALIZE, 32'(settings[k + 1]));
+      commit_in_field(f[k], 3);
+      reg_write_refused(ADDR_LEGALIZE, 32'(~settings[k + 1]));
+      reg_check(ADDR_LEGALIZE, 32'(settings[k + 1]));
+      check_counters(f[k]);
+    end
+    check_counters(f[FIELDS - 1]);
+
+    for (int k = 0; k + 1 < FIELDS; k++) begin
+      if (f[k].legalize !== settings[k])
+        fail($sformatf("bench: field %0d was given LEGALIZE %0d", f[k].serial, f[k].legalize));
+      if (!pixel_matters(f[k], settings[k + 1], f[k].video.size() - 1) || !pixel_matters(f[k + 1], settings[k], 0))
+        fail($sformatf("bench: the pixels on each side of the start of field %0d leave the same with either LEGALIZE",
+                       f[k + 1].serial));
+    end
+  endtask
+
+  task automatic test_legalize();
+    legalize_register();
+    legalize_cases();
+    legalize_reset_sweep();
+    legalize_in_traffic();
+  endtask
+
   // RANDOM MIX
   task automatic test_random();
     video_field f;
@@ -2260,18 +2560,35 @@
   endtask
 
   // RUN
+  // A run may hold several tests, separated by commas, which follow each other after one power-up.
+  function automatic void split_tests(input string list, output string names[$]);
+    int first;
+    names.delete();
+    first = 0;
+    for (int k = 0; k <= list.len(); k++)
+      if (k == list.len() || list[k] == ",") begin
+        names.push_back(list.substr(first, k - 1));
+        first = k + 1;
+      end
+  endfunction
+
   initial begin
     int seed;
     real limit_us;
+    string names[$];
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     stimulus = new(seed);
-    case (test_name)
-      "bist", "commit": limit_us = 600.0;
-      "gaps", "reset_pix": limit_us = 900.0;
-      "workload", "reset_both", "random": limit_us = 2500.0;
-      default: limit_us = 1400.0;
-    endcase
+    split_tests(test_name, names);
+    limit_us = 0.0;
+    foreach (names[k])
+      case (names[k])
+        "bist", "commit": limit_us += 600.0;
+        "legalize", "legalize_register", "legalize_cases", "legalize_reset", "legalize_traffic": limit_us += 1200.0;
+        "gaps", "reset_pix": limit_us += 900.0;
+        "workload", "reset_both", "random": limit_us += 2500.0;
+        default: limit_us += 1400.0;
+      endcase
     fork
       begin
         #(limit_us * 1000.0);
@@ -2286,21 +2603,29 @@
 
     power_up();
     find_probes();
-    case (test_name)
-      "workload": test_workload();
-      "idle": test_idle();
-      "formats": test_formats();
-      "gamut": test_gamut();
-      "gaps": test_gaps();
-      "chroma_timing": test_chroma_timing();
-      "commit": test_commit();
-      "reset_pix": test_reset_pix();
-      "reset_fab": test_reset_fab();
-      "reset_both": test_reset_both();
-      "bist": test_bist();
-      "random": test_random();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    foreach (names[k]) begin
+      if (names[k].len() >= 8 && names[k].substr(0, 7) == "legalize") legalize_checked = 1'b1;
+      case (names[k])
+        "workload": test_workload();
+        "idle": test_idle();
+        "formats": test_formats();
+        "gamut": test_gamut();
+        "gaps": test_gaps();
+        "chroma_timing": test_chroma_timing();
+        "commit": test_commit();
+        "reset_pix": test_reset_pix();
+        "reset_fab": test_reset_fab();
+        "reset_both": test_reset_both();
+        "bist": test_bist();
+        "random": test_random();
+        "legalize": test_legalize();
+        "legalize_register": legalize_register();
+        "legalize_cases": legalize_cases();
+        "legalize_reset": legalize_reset_sweep();
+        "legalize_traffic": legalize_in_traffic();
+        default: fail($sformatf("unknown test %s", names[k]));
+      endcase
+    end
 
     wait_pix(2 * latency);
     if (in_flight.size() != 0) fail($sformatf("%0d accepted pixels never left", in_flight.size()));
