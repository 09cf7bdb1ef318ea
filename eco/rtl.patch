--- a/rtl/mg_knee.sv
+++ b/rtl/mg_knee.sv
@@ -5,7 +5,7 @@
   input  logic               scan_en,
   input  logic               advance,
   input  logic               load,
-  // Only the gamut limits and the knee terms of the staged set are used here.
+  // Only the gamut limits, the knee terms and the knee bypass of the staged set are used here.
   // verilator lint_off UNUSEDSIGNAL
   input  mg_pkg::coeff_set_t staged,
   // verilator lint_on UNUSEDSIGNAL
@@ -41,6 +41,7 @@
   logic [12:0]        knee_start;
   logic [12:0]        knee_span;
   logic signed [13:0] knee_curve;
+  logic               knee_bypass;
 
   mg_clock_gate u_gate_coeff (.clk(clk), .enable(load), .test_enable(scan_en), .gated_clk(coeff_clk));
 
@@ -51,12 +52,14 @@
       knee_start <= RESET_SET.knee_start;
       knee_span <= RESET_SET.knee_span;
       knee_curve <= RESET_SET.knee_curve;
+      knee_bypass <= RESET_SET.knee_bypass;
     end else begin
       gamut_low <= staged.gamut_low;
       gamut_high <= staged.gamut_high;
       knee_start <= staged.knee_start;
       knee_span <= staged.knee_span;
       knee_curve <= staged.knee_curve;
+      knee_bypass <= staged.knee_bypass;
     end
   end
 
@@ -357,6 +360,8 @@
 
   mg_clock_gate u_gate_gain (.clk(clk), .enable(advance & stage_valid[4]), .test_enable(scan_en), .gated_clk(gain_clk));
 
+  // The bypass forces unity gain, which is not a pass-through: a difference
+  // vector saturated in stage 1 stays saturated.
   always_ff @(posedge gain_clk or negedge rst_n) begin
     if (!rst_n) begin
       gain_y <= '0;
@@ -366,7 +371,7 @@
       end
     end else begin
       gain_y <= delay_y;
-      gain_g <= gain_next;
+      gain_g <= knee_bypass ? 13'd4096 : gain_next;
       for (int c = 0; c < 3; c++) begin
         gain_d[c] <= delay_d[c];
       end
--- a/rtl/mg_pkg.sv
+++ b/rtl/mg_pkg.sv
@@ -25,6 +25,8 @@
     logic [13:0]           k_y_b;
     logic [13:0]           k_cb;
     logic [13:0]           k_cr;
+    logic                  knee_bypass;
+    logic                  recheck_bypass;
     logic [3:0][3:0][13:0] vinterp;       // [phase][tap]
     logic [11:0][13:0]     decim_h;       // [tap], taps above (T-1)/2 unused
   } coeff_set_t;
@@ -122,6 +124,8 @@
     c.k_y_b = 14'sd296;
     c.k_cb = 14'sd2258;
     c.k_cr = 14'sd2660;
+    c.knee_bypass = 1'b0;
+    c.recheck_bypass = 1'b0;
     for (int phase = 0; phase < 4; phase++) begin
       if (phase % 2 == 0) begin
         c.vinterp[phase][0] = -14'sd96;
--- a/rtl/mg_recheck.sv
+++ b/rtl/mg_recheck.sv
@@ -5,7 +5,7 @@
   input  logic               scan_en,
   input  logic               advance,
   input  logic               load,
-  // Only the color matrix terms and the gamut limits of the staged set are used here.
+  // Only the color matrix terms, the gamut limits and the re-check bypass of the staged set are used here.
   // verilator lint_off UNUSEDSIGNAL
   input  mg_pkg::coeff_set_t staged,
   // verilator lint_on UNUSEDSIGNAL
@@ -67,6 +67,7 @@
   logic signed [13:0] k_b_cb;
   logic [9:0]         gamut_low;
   logic [9:0]         gamut_high;
+  logic               recheck_bypass;
 
   mg_clock_gate u_gate_coeff (.clk(clk), .enable(load), .test_enable(scan_en), .gated_clk(coeff_clk));
 
@@ -78,6 +79,7 @@
       k_b_cb <= RESET_SET.k_b_cb;
       gamut_low <= RESET_SET.gamut_low;
       gamut_high <= RESET_SET.gamut_high;
+      recheck_bypass <= RESET_SET.recheck_bypass;
     end else begin
       k_r_cr <= staged.k_r_cr;
       k_g_cb <= staged.k_g_cb;
@@ -85,6 +87,7 @@
       k_b_cb <= staged.k_b_cb;
       gamut_low <= staged.gamut_low;
       gamut_high <= staged.gamut_high;
+      recheck_bypass <= staged.recheck_bypass;
     end
   end
 
@@ -577,7 +580,7 @@
     if (!rst_n) begin
       limit_g <= '0;
     end else begin
-      limit_g <= gain_next;
+      limit_g <= recheck_bypass ? 13'd4096 : gain_next;
     end
   end
 
--- a/rtl/mg_regs.sv
+++ b/rtl/mg_regs.sv
@@ -38,7 +38,7 @@
 );
 
   localparam mg_pkg::coeff_set_t RESET_SET = mg_pkg::coeff_reset(DECIM_TAPS);
-  localparam logic [31:0] ID_VALUE = 32'h4D474C02;
+  localparam logic [31:0] ID_VALUE = 32'h4D474C03;
   localparam int DECIM_USED = (DECIM_TAPS - 1) / 2 + 1;
 
   // WORD ADDRESSES
@@ -68,6 +68,7 @@
   localparam int WORD_K_Y_B         = 23;
   localparam int WORD_K_CB          = 24;
   localparam int WORD_K_CR          = 25;
+  localparam int WORD_LEGALIZE      = 26;
   localparam int WORD_VINTERP       = 32;
   localparam int WORD_DECIM_H       = 48;
   localparam int WORD_KNEE_COUNT    = 64;
@@ -84,6 +85,7 @@
     int bits;
     case (word)
       WORD_WIDTH, WORD_LINES, WORD_GAMUT_LOW, WORD_GAMUT_HIGH: bits = 10;
+      WORD_LEGALIZE: bits = 2;
       WORD_LUMA_OFFSET: bits = 11;
       WORD_KNEE_START, WORD_KNEE_SPAN: bits = 13;
       WORD_LUMA_GAIN, WORD_KNEE_CURVE: bits = 14;
@@ -117,7 +119,7 @@
   function automatic bit field_signed(input int word);
     bit is_signed;
     case (word)
-      WORD_WIDTH, WORD_LINES, WORD_GAMUT_LOW, WORD_GAMUT_HIGH, WORD_KNEE_START, WORD_KNEE_SPAN: is_signed = 1'b0;
+      WORD_WIDTH, WORD_LINES, WORD_GAMUT_LOW, WORD_GAMUT_HIGH, WORD_KNEE_START, WORD_KNEE_SPAN, WORD_LEGALIZE: is_signed = 1'b0;
       default: is_signed = 1'b1;
     endcase
     return is_signed;
@@ -417,6 +419,8 @@
   assign staged.k_y_b = field_value[WORD_K_Y_B];
   assign staged.k_cb = field_value[WORD_K_CB];
   assign staged.k_cr = field_value[WORD_K_CR];
+  assign staged.knee_bypass = field_value[WORD_LEGALIZE][0];
+  assign staged.recheck_bypass = field_value[WORD_LEGALIZE][1];
 
   for (genvar phase = 0; phase < 4; phase++) begin : g_vinterp_phase
     for (genvar tap = 0; tap < 4; tap++) begin : g_vinterp_tap
