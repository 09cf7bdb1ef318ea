// Re-check of the decimated chroma against the gamut as a downstream interpolator rebuilds it.
module mg_recheck (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               advance,
  input  logic               load,
  // Only the color matrix terms, the gamut limits and the re-check bypass of the staged set are used here.
  // verilator lint_off UNUSEDSIGNAL
  input  mg_pkg::coeff_set_t staged,
  // verilator lint_on UNUSEDSIGNAL
  input  logic               in_valid,
  input  logic               in_first,
  input  logic               in_last,
  input  logic               in_fstart,
  input  logic               in_field,
  input  logic [11:0]        in_y,
  input  logic [11:0]        in_c,
  output logic               out_valid,
  output logic               out_first,
  output logic               out_last,
  output logic               out_fstart,
  output logic               out_field,
  output logic [11:0]        out_y,
  output logic [11:0]        out_c,
  output logic               corrected,
  output logic               busy
);

  // The tap count only changes the decimation taps, which this unit does not use.
  localparam mg_pkg::coeff_set_t RESET_SET = mg_pkg::coeff_reset(15);

  function automatic logic signed [13:0] scaled(input logic signed [11:0] sample, input logic signed [13:0] coeff);
    // rounded-off fraction
    // verilator lint_off UNUSEDSIGNAL
    logic signed [25:0] full;
    // verilator lint_on UNUSEDSIGNAL
    full = sample * coeff + 26'sd2048;
    return full[25:12];
  endfunction

  function automatic logic signed [11:0] saturate(input logic signed [15:0] value);
    if (value > 16'sd2047) begin
      return 12'sd2047;
    end
    if (value < -16'sd2048) begin
      return -12'sd2048;
    end
    return value[11:0];
  endfunction

  // HORIZONTAL INTERPOLATOR TAPS
  function automatic logic signed [11:0] interpolate(
    input logic signed [11:0] previous_pair,
    input logic signed [11:0] this_pair,
    input logic signed [11:0] next_pair,
    input logic signed [11:0] later_pair
  );
    return saturate(16'(scaled(previous_pair, -14'sd256)) + 16'(scaled(this_pair, 14'sd2304)) + 16'(scaled(next_pair, 14'sd2304)) + 16'(scaled(later_pair, -14'sd256)));
  endfunction

  // ACTIVE COEFFICIENTS
  logic               coeff_clk;
  logic signed [13:0] k_r_cr;
  logic signed [13:0] k_g_cb;
  logic signed [13:0] k_g_cr;
  logic signed [13:0] k_b_cb;
  logic [9:0]         gamut_low;
  logic [9:0]         gamut_high;
  logic               recheck_bypass;

  mg_clock_gate u_gate_coeff (.clk(clk), .enable(load), .test_enable(scan_en), .gated_clk(coeff_clk));

  always_ff @(posedge coeff_clk or negedge rst_n) begin
    if (!rst_n) begin
      k_r_cr <= RESET_SET.k_r_cr;
      k_g_cb <= RESET_SET.k_g_cb;
      k_g_cr <= RESET_SET.k_g_cr;
      k_b_cb <= RESET_SET.k_b_cb;
      gamut_low <= RESET_SET.gamut_low;
      gamut_high <= RESET_SET.gamut_high;
      recheck_bypass <= RESET_SET.recheck_bypass;
    end else begin
      k_r_cr <= staged.k_r_cr;
      k_g_cb <= staged.k_g_cb;
      k_g_cr <= staged.k_g_cr;
      k_b_cb <= staged.k_b_cb;
      gamut_low <= staged.gamut_low;
      gamut_high <= staged.gamut_high;
      recheck_bypass <= staged.recheck_bypass;
    end
  end

  // WINDOW SIDEBAND
  logic [3:1] ahead_valid;                 // slot k is k pixels ahead
  logic [3:1] ahead_first;
  logic [3:1] ahead_last;
  logic [3:1] ahead_fstart;
  logic [3:1] ahead_field;
  logic [3:1] ahead_odd;
  logic       center_valid;
  logic       center_first;
  logic       center_last;
  logic       center_fstart;
  logic       center_field;
  logic       center_odd;
  logic       in_odd;

  assign in_odd = ~in_first & ~ahead_odd[3];

  // WINDOW SAMPLES
  logic               window_enable;
  logic               window_clk;
  logic signed [11:0] window_y;
  logic signed [11:0] ahead_c [1:3];
  logic signed [11:0] center_y;
  logic signed [11:0] center_c;
  logic signed [11:0] behind_c [1:3];
  logic               behind_first;

  assign window_enable = advance & (in_valid | (|ahead_valid) | center_valid);

  mg_clock_gate u_gate_window (
    .clk        (clk),
    .enable     (window_enable),
    .test_enable(scan_en),
    .gated_clk  (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k <= 3; k++) begin
        ahead_c[k] <= '0;
        behind_c[k] <= '0;
      end
      center_y <= '0;
      center_c <= '0;
      behind_first <= 1'b0;
    end else begin
      ahead_c[3] <= in_c;
      for (int k = 1; k < 3; k++) begin
        ahead_c[k] <= ahead_c[k+1];
      end
      center_y <= window_y;
      center_c <= ahead_c[1];
      behind_c[1] <= center_c;
      behind_c[2] <= behind_c[1];
      behind_c[3] <= behind_c[2];
      behind_first <= center_valid & center_first;
    end
  end

  // WINDOW LUMA STORE
  // Luma is only carried through the three lookahead slots. It goes into a store
  // written on every window shift, and the entry under the pointer is the one the
  // last slot would hold.
  logic [2:0]         window_pointer;
  logic signed [11:0] window_store [3];

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_pointer <= 3'b001;
    end else begin
      window_pointer <= {window_pointer[1:0], window_pointer[2]};
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_window_store
    logic entry_clk;

    mg_clock_gate u_gate_entry (.clk(clk), .enable(window_enable & window_pointer[i]), .test_enable(scan_en), .gated_clk(entry_clk));

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        window_store[i] <= '0;
      end else begin
        window_store[i] <= in_y;
      end
    end
  end

  always_comb begin
    window_y = '0;
    for (int i = 0; i < 3; i++) begin
      window_y = window_y | (window_store[i] & {12{window_pointer[i]}});
    end
  end

  // PIPELINE SIDEBAND
  logic [12:5] stage_valid;
  logic [12:5] stage_first;
  logic [12:5] stage_last;
  logic [12:5] stage_fstart;
  logic [12:5] stage_field;
  logic [10:5] stage_odd;

  // SIDEBAND CLOCK
  // Window and pipeline sideband change only at line and field edges, so they are
  // clocked only when the shift would change a bit. The odd bits flip on every
  // advance and stay on the unit clock.
  logic [51:0] sideband;
  logic [51:0] sideband_next;
  logic        sideband_clk;

  assign sideband = {ahead_valid, ahead_first, ahead_last, ahead_fstart, ahead_field,
                     center_valid, center_first, center_last, center_fstart, center_field,
                     stage_valid, stage_first, stage_fstart, stage_field};
  assign sideband_next = {in_valid, ahead_valid[3:2], in_first, ahead_first[3:2], in_last, ahead_last[3:2],
                          in_fstart, ahead_fstart[3:2], in_field, ahead_field[3:2],
                          ahead_valid[1], ahead_first[1], ahead_last[1], ahead_fstart[1], ahead_field[1],
                          stage_valid[11:5], center_valid, stage_first[11:5], center_first,
                          stage_fstart[11:5], center_fstart,
                          stage_field[11:5], center_field};

  mg_clock_gate u_gate_sideband (
    .clk        (clk),
    .enable     (advance & (sideband_next != sideband)),
    .test_enable(scan_en),
    .gated_clk  (sideband_clk)
  );

  always_ff @(posedge sideband_clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_valid <= '0;
      ahead_first <= '0;
      ahead_last <= '0;
      ahead_fstart <= '0;
      ahead_field <= '0;
      center_valid <= 1'b0;
      center_first <= 1'b0;
      center_last <= 1'b0;
      center_fstart <= 1'b0;
      center_field <= 1'b0;
      stage_valid <= '0;
      stage_first <= '0;
      stage_fstart <= '0;
      stage_field <= '0;
    end else begin
      {ahead_valid, ahead_first, ahead_last, ahead_fstart, ahead_field,
       center_valid, center_first, center_last, center_fstart, center_field,
       stage_valid, stage_first, stage_fstart, stage_field} <= sideband_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_odd <= '0;
      center_odd <= 1'b0;
      stage_odd <= '0;
    end else if (advance) begin
      ahead_odd <= {in_odd, ahead_odd[3:2]};
      center_odd <= ahead_odd[1];
      stage_odd <= {stage_odd[9:5], center_odd};
    end
  end

  // The last flags past the center feed only out_last, which the output stage does
  // not use. They stay on the advance so that synthesis still removes them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_last <= '0;
    end else if (advance) begin
      stage_last <= {stage_last[11:5], center_last};
    end
  end

  assign out_valid = stage_valid[12];
  assign out_first = stage_first[12];
  assign out_last = stage_last[12];
  assign out_fstart = stage_fstart[12];
  assign out_field = stage_field[12];
  assign busy = (|ahead_valid) | center_valid | (|stage_valid);

  // STAGE 5 RE-INTERPOLATION
  // An odd center holds Cr of pair i, with Cb of the pair one place behind. Pairs
  // outside the line are replaced by the first or the last pair.
  logic signed [11:0] cb_previous;
  logic signed [11:0] cb_next;
  logic signed [11:0] cb_later;
  logic signed [11:0] cr_previous;
  logic signed [11:0] cr_next;
  logic signed [11:0] cr_later;

  assign cb_previous = behind_first ? behind_c[1] : behind_c[3];
  assign cb_next = center_last ? behind_c[1] : ahead_c[1];
  assign cb_later = center_last ? behind_c[1] : ahead_last[2] ? ahead_c[1] : ahead_c[3];
  assign cr_previous = behind_first ? center_c : behind_c[2];
  assign cr_next = center_last ? center_c : ahead_c[2];
  assign cr_later = center_last ? center_c : ahead_last[2] ? ahead_c[2] : $signed(in_c);

  logic               interp_clk;
  logic signed [11:0] interp_y;
  logic signed [11:0] interp_cb;
  logic signed [11:0] interp_cr;
  logic signed [11:0] interp_own;

  mg_clock_gate u_gate_interp (.clk(clk), .enable(advance & center_valid), .test_enable(scan_en), .gated_clk(interp_clk));

  always_ff @(posedge interp_clk or negedge rst_n) begin
    if (!rst_n) begin
      interp_y <= '0;
      interp_cb <= '0;
      interp_cr <= '0;
      interp_own <= '0;
    end else begin
      interp_y <= center_y;
      interp_own <= center_c;
      if (center_odd) begin
        interp_cb <= interpolate(cb_previous, behind_c[1], cb_next, cb_later);
        interp_cr <= interpolate(cr_previous, center_c, cr_next, cr_later);
      end else begin
        interp_cb <= center_c;
        interp_cr <= ahead_c[1];
      end
    end
  end

  // STAGE 6 COLOR MATRIX
  logic signed [15:0] sum_rgb [3];

  assign sum_rgb[0] = 16'(interp_y) + 16'(scaled(interp_cr, k_r_cr));
  assign sum_rgb[1] = 16'(interp_y) + 16'(scaled(interp_cb, k_g_cb)) + 16'(scaled(interp_cr, k_g_cr));
  assign sum_rgb[2] = 16'(interp_y) + 16'(scaled(interp_cb, k_b_cb));

  // The sums are held unsaturated and saturated in the next stage, which is the
  // shorter one.
  logic               matrix_clk;
  logic signed [11:0] matrix_y;
  logic signed [15:0] matrix_sum [3];

  mg_clock_gate u_gate_matrix (.clk(clk), .enable(advance & stage_valid[5]), .test_enable(scan_en), .gated_clk(matrix_clk));

  always_ff @(posedge matrix_clk or negedge rst_n) begin
    if (!rst_n) begin
      matrix_y <= '0;
      for (int c = 0; c < 3; c++) begin
        matrix_sum[c] <= '0;
      end
    end else begin
      matrix_y <= interp_y;
      for (int c = 0; c < 3; c++) begin
        matrix_sum[c] <= sum_rgb[c];
      end
    end
  end

  // DELAY STORE
  // Luma is only carried from stage 6 to stage 12, and the center chroma from
  // stage 5 to stage 11. Both are written on every advance, valid or not, from
  // the first register, which holds the last valid pixel through bubbles just as
  // the copies did. The entry under the pointer is the one written DELAY advances
  // ago.
  localparam int DELAY = 5;

  logic [DELAY-1:0]   store_pointer;
  logic signed [11:0] delay_store_y [DELAY];
  logic signed [11:0] delay_store_own [DELAY];
  logic signed [11:0] delay_y;
  logic signed [11:0] delay_own;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_pointer <= DELAY'(1);
    end else if (advance) begin
      store_pointer <= {store_pointer[DELAY-2:0], store_pointer[DELAY-1]};
    end
  end

  for (genvar i = 0; i < DELAY; i++) begin : g_delay
    logic entry_clk;

    mg_clock_gate u_gate_entry (.clk(clk), .enable(advance & store_pointer[i]), .test_enable(scan_en), .gated_clk(entry_clk));

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        delay_store_y[i] <= '0;
        delay_store_own[i] <= '0;
      end else begin
        delay_store_y[i] <= matrix_y;
        delay_store_own[i] <= interp_own;
      end
    end
  end

  always_comb begin
    delay_y = '0;
    delay_own = '0;
    for (int i = 0; i < DELAY; i++) begin
      delay_y = delay_y | (delay_store_y[i] & {12{store_pointer[i]}});
      delay_own = delay_own | (delay_store_own[i] & {12{store_pointer[i]}});
    end
  end

  // STAGE 7 VECTOR AND HEADROOM
  logic signed [11:0] matrix_rgb [3];
  logic [11:0]        magnitude_next [3];
  logic [10:0]        headroom_next [3];
  logic [2:0]         skip_next;
  logic               vector_clk;
  logic [2:0]         vector_skip;
  logic [11:0]        vector_a [3];
  logic [10:0]        vector_h [3];

  mg_clock_gate u_gate_vector (.clk(clk), .enable(advance & stage_valid[6]), .test_enable(scan_en), .gated_clk(vector_clk));

  always_ff @(posedge vector_clk or negedge rst_n) begin
    if (!rst_n) begin
      vector_skip <= '0;
    end else begin
      vector_skip <= skip_next;
    end
  end

  // A skipped component holds its excursion and headroom, so its reciprocal does not switch.
  for (genvar c = 0; c < 3; c++) begin : g_vector
    logic lane_clk;

    assign matrix_rgb[c] = saturate(matrix_sum[c]);

    mg_recheck_vector u_vector (
      .component (matrix_rgb[c]),
      .luma      (matrix_y),
      .gamut_low (gamut_low),
      .gamut_high(gamut_high),
      .magnitude (magnitude_next[c]),
      .headroom  (headroom_next[c]),
      .skip      (skip_next[c])
    );

    mg_clock_gate u_gate_lane (.clk(clk), .enable(advance & stage_valid[6] & ~skip_next[c]), .test_enable(scan_en), .gated_clk(lane_clk));

    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n) begin
        vector_a[c] <= '0;
        vector_h[c] <= '0;
      end else begin
        vector_a[c] <= magnitude_next[c];
        vector_h[c] <= headroom_next[c];
      end
    end
  end

  // STAGE 8 RECIPROCAL
  logic [15:0] recip_next [3];
  logic [3:0]  exponent_next [3];

  for (genvar c = 0; c < 3; c++) begin : g_reciprocal
    mg_reciprocal u_reciprocal (
      .magnitude(vector_a[c]),
      .recip    (recip_next[c]),
      .exponent (exponent_next[c])
    );
  end

  logic        recip_clk;
  logic [2:0]  recip_skip;
  logic [10:0] recip_h [3];
  logic [15:0] recip_r [3];
  logic [3:0]  recip_e [3];

  // The skip flag stays on the stage clock and also covers a = 0, which always skips.
  mg_clock_gate u_gate_recip (.clk(clk), .enable(advance & stage_valid[7]), .test_enable(scan_en), .gated_clk(recip_clk));

  always_ff @(posedge recip_clk or negedge rst_n) begin
    if (!rst_n) begin
      recip_skip <= '0;
    end else begin
      recip_skip <= vector_skip;
    end
  end

  for (genvar c = 0; c < 3; c++) begin : g_recip
    logic lane_clk;

    mg_clock_gate u_gate_lane (.clk(clk), .enable(advance & stage_valid[7] & ~vector_skip[c]), .test_enable(scan_en), .gated_clk(lane_clk));

    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n) begin
        recip_h[c] <= '0;
        recip_r[c] <= '0;
        recip_e[c] <= '0;
      end else begin
        recip_h[c] <= vector_h[c];
        recip_r[c] <= recip_next[c];
        recip_e[c] <= exponent_next[c];
      end
    end
  end

  // STAGE 9 RATIO
  // As in the knee, the ratio is kept before its last rounding step and limited to
  // 16382, so the minimum over pixels can be taken first. A skipped component
  // writes 16382 from the held operands. Its own ratio would be 8191 or more,
  // which halves to 4096 or more, and the gain is clamped to 4096 after the
  // minimum, so the pair's gain is the same either way.
  logic [26:0] ratio_product [3];
  logic [26:0] ratio_shifted [3];
  logic [13:0] ratio_next [3];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      ratio_product[c] = recip_h[c] * recip_r[c];
      ratio_shifted[c] = ratio_product[c] >> (recip_e[c] + 4'd2);
      if (recip_skip[c] || ratio_shifted[c] > 27'd16382) begin
        ratio_next[c] = 14'd16382;
      end else begin
        ratio_next[c] = ratio_shifted[c][13:0];
      end
    end
  end

  logic               ratio_clk;
  logic [13:0]        ratio_w [3];

  mg_clock_gate u_gate_ratio (.clk(clk), .enable(advance & stage_valid[8]), .test_enable(scan_en), .gated_clk(ratio_clk));

  always_ff @(posedge ratio_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 3; c++) begin
        ratio_w[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 3; c++) begin
        ratio_w[c] <= ratio_next[c];
      end
    end
  end

  // STAGE 10 WAIT FOR THE ODD PIXEL
  // An even pixel needs the limit of the odd pixel after it, which is one stage behind.
  logic               wait_clk;
  logic [13:0]        wait_w [3];

  mg_clock_gate u_gate_wait (.clk(clk), .enable(advance & stage_valid[9]), .test_enable(scan_en), .gated_clk(wait_clk));

  always_ff @(posedge wait_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 3; c++) begin
        wait_w[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 3; c++) begin
        wait_w[c] <= ratio_w[c];
      end
    end
  end

  // STAGE 11 THREE-PIXEL MINIMUM
  // The even pixel at stage 10 takes the minimum over itself and the odd pixels at
  // stages 9 and 11. The odd pixel of its pair keeps that gain.
  logic [13:0] own_min;
  logic [13:0] pair_min;
  logic [13:0] earlier_w;
  // rounded-off half
  // verilator lint_off UNUSEDSIGNAL
  logic [13:0] pair_rounded;
  // verilator lint_on UNUSEDSIGNAL
  logic [12:0] gain_next;
  logic        limit_clk;
  logic        gain_clk;
  logic [13:0] limit_w;
  logic [12:0] limit_g;
  logic signed [11:0] limit_own;

  function automatic logic [13:0] smaller(input logic [13:0] first_value, input logic [13:0] second_value);
    return (second_value < first_value) ? second_value : first_value;
  endfunction

  // A line has no pixel before its first, so 16383 stands in, above any ratio.
  assign earlier_w = stage_first[10] ? 14'd16383 : limit_w;
  assign own_min = smaller(smaller(wait_w[0], wait_w[1]), wait_w[2]);
  assign pair_min = smaller(own_min, smaller(smaller(ratio_w[0], ratio_w[1]), smaller(ratio_w[2], earlier_w)));

  // A minimum of 8192 or more rounds to 4096 or more, so its top bit selects the
  // clamp and the comparison after the increment is left out.
  assign pair_rounded = {1'b0, pair_min[12:0]} + 14'd1;
  assign gain_next = pair_min[13] ? 13'd4096 : pair_rounded[13:1];

  mg_clock_gate u_gate_limit (.clk(clk), .enable(advance & stage_valid[10]), .test_enable(scan_en), .gated_clk(limit_clk));

  always_ff @(posedge limit_clk or negedge rst_n) begin
    if (!rst_n) begin
      limit_w <= '0;
      limit_own <= '0;
    end else begin
      limit_w <= own_min;
      limit_own <= delay_own;
    end
  end

  // The gain is taken on even pixels only.
  mg_clock_gate u_gate_gain (.clk(clk), .enable(advance & stage_valid[10] & ~stage_odd[10]), .test_enable(scan_en), .gated_clk(gain_clk));

  always_ff @(posedge gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      limit_g <= '0;
    end else begin
      limit_g <= recheck_bypass ? 13'd4096 : gain_next;
    end
  end

  // STAGE 12 APPLY
  // rounded-off fraction and spare sign bits
  // verilator lint_off UNUSEDSIGNAL
  logic signed [25:0] applied_product;
  // verilator lint_on UNUSEDSIGNAL
  logic               apply_clk;
  logic               apply_corrected;

  assign applied_product = limit_own * $signed({1'b0, limit_g}) + 26'sd2048;

  mg_clock_gate u_gate_apply (.clk(clk), .enable(advance & stage_valid[11]), .test_enable(scan_en), .gated_clk(apply_clk));

  always_ff @(posedge apply_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_y <= '0;
      out_c <= '0;
      apply_corrected <= 1'b0;
    end else begin
      out_y <= delay_y;
      out_c <= applied_product[23:12];
      apply_corrected <= limit_g != 13'd4096;
    end
  end

  // The pulse is taken in the advancing cycle that moves the pixel on, so it is high
  // for exactly one cycle however long the pipeline is frozen.
  assign corrected = out_valid & apply_corrected & advance;

endmodule

// Excursion and headroom of one component in the re-check's vector stage, with its skip test.
module mg_recheck_vector (
  input  logic signed [11:0] component,
  input  logic signed [11:0] luma,
  input  logic [9:0]         gamut_low,
  input  logic [9:0]         gamut_high,
  output logic [11:0]        magnitude,
  output logic [10:0]        headroom,
  output logic               skip
);

  // HEADROOM
  logic signed [12:0] headroom_high;
  logic signed [12:0] headroom_low;
  logic [10:0]        clamped_high;
  logic [10:0]        clamped_low;

  assign headroom_high = $signed({3'b000, gamut_high}) - luma;
  assign headroom_low = luma - $signed({3'b000, gamut_low});
  assign clamped_high = headroom_high[12] ? 11'd0 : (headroom_high > 13'sd2047) ? 11'd2047 : headroom_high[10:0];
  assign clamped_low = headroom_low[12] ? 11'd0 : (headroom_low > 13'sd2047) ? 11'd2047 : headroom_low[10:0];

  // EXCURSION
  logic signed [12:0] difference;
  logic signed [11:0] excursion;

  assign difference = component - luma;
  assign excursion = (difference > 13'sd2047) ? 12'sd2047 : (difference < -13'sd2048) ? -12'sd2048 : difference[11:0];
  assign magnitude = excursion[11] ? 12'(-excursion) : excursion;
  assign headroom = excursion[11] ? clamped_low : clamped_high;

  // SKIP TEST
  // The test is taken beside the subtraction, not from its result. Without the
  // clamps, h >= a is C <= GAMUT_HIGH above luma and C >= GAMUT_LOW below it.
  // Above luma the clamps add C = y (a = 0) and a headroom of 2047 or more,
  // which covers any excursion. Below luma C >= GAMUT_LOW keeps y - C under
  // 2048, so a saturated excursion of 2048 never skips.
  assign skip = difference[12] ? (component >= $signed({2'b00, gamut_low}))
                               : (component <= $signed({2'b00, gamut_high})) | (component == luma) | (headroom_high > 13'sd2046);

endmodule
