// Soft-knee gamut legalizer that scales the RGB difference vector toward the luma axis.
module mg_knee (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               advance,
  input  logic               load,
  // Only the gamut limits, the knee terms and the knee bypass of the staged set are used here.
  // verilator lint_off UNUSEDSIGNAL
  input  mg_pkg::coeff_set_t staged,
  // verilator lint_on UNUSEDSIGNAL
  input  logic               in_valid,
  input  logic               in_first,
  input  logic               in_last,
  input  logic               in_fstart,
  input  logic               in_field,
  input  logic [11:0]        in_y,
  input  logic [11:0]        in_r,
  input  logic [11:0]        in_g,
  input  logic [11:0]        in_b,
  output logic               out_valid,
  output logic               out_first,
  output logic               out_last,
  output logic               out_fstart,
  output logic               out_field,
  output logic [11:0]        out_r,
  output logic [11:0]        out_g,
  output logic [11:0]        out_b,
  output logic               corrected,
  output logic               busy
);

  // The tap count only changes the decimation taps, which this unit does not use.
  localparam mg_pkg::coeff_set_t RESET_SET = mg_pkg::coeff_reset(15);
  localparam int STAGES = 6;

  // ACTIVE COEFFICIENTS
  logic               coeff_clk;
  logic [9:0]         gamut_low;
  logic [9:0]         gamut_high;
  logic [12:0]        knee_start;
  logic [12:0]        knee_span;
  logic signed [13:0] knee_curve;
  logic               knee_bypass;

  mg_clock_gate u_gate_coeff (.clk(clk), .enable(load), .test_enable(scan_en), .gated_clk(coeff_clk));

  always_ff @(posedge coeff_clk or negedge rst_n) begin
    if (!rst_n) begin
      gamut_low <= RESET_SET.gamut_low;
      gamut_high <= RESET_SET.gamut_high;
      knee_start <= RESET_SET.knee_start;
      knee_span <= RESET_SET.knee_span;
      knee_curve <= RESET_SET.knee_curve;
      knee_bypass <= RESET_SET.knee_bypass;
    end else begin
      gamut_low <= staged.gamut_low;
      gamut_high <= staged.gamut_high;
      knee_start <= staged.knee_start;
      knee_span <= staged.knee_span;
      knee_curve <= staged.knee_curve;
      knee_bypass <= staged.knee_bypass;
    end
  end

  // SIDEBAND
  // The bits change only at line and field edges, so their clock runs only when
  // the shift would change one of them.
  logic [STAGES:1] stage_valid;
  logic [STAGES:1] stage_first;
  logic [STAGES:1] stage_last;
  logic [STAGES:1] stage_fstart;
  logic [STAGES:1] stage_field;
  logic [5*STAGES-1:0] sideband;
  logic [5*STAGES-1:0] sideband_next;
  logic            sideband_clk;

  assign sideband = {stage_valid, stage_first, stage_last, stage_fstart, stage_field};
  assign sideband_next = {stage_valid[STAGES-1:1], in_valid, stage_first[STAGES-1:1], in_first,
                          stage_last[STAGES-1:1], in_last, stage_fstart[STAGES-1:1], in_fstart,
                          stage_field[STAGES-1:1], in_field};

  mg_clock_gate u_gate_sideband (
    .clk        (clk),
    .enable     (advance & (sideband_next != sideband)),
    .test_enable(scan_en),
    .gated_clk  (sideband_clk)
  );

  always_ff @(posedge sideband_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_last <= '0;
      stage_fstart <= '0;
      stage_field <= '0;
    end else begin
      {stage_valid, stage_first, stage_last, stage_fstart, stage_field} <= sideband_next;
    end
  end

  assign out_valid = stage_valid[STAGES];
  assign out_first = stage_first[STAGES];
  assign out_last = stage_last[STAGES];
  assign out_fstart = stage_fstart[STAGES];
  assign out_field = stage_field[STAGES];
  assign busy = |stage_valid;

  // STAGE 1 VECTOR AND HEADROOM
  logic signed [11:0] y;
  logic signed [11:0] component [3];       // R, G, B
  logic signed [12:0] headroom_high;
  logic signed [12:0] headroom_low;
  logic [10:0]        clamped_high;
  logic [10:0]        clamped_low;
  logic signed [12:0] difference [3];
  logic signed [11:0] vector_next [3];

  assign y = in_y;
  assign component[0] = in_r;
  assign component[1] = in_g;
  assign component[2] = in_b;
  assign headroom_high = $signed({3'b000, gamut_high}) - y;
  assign headroom_low = y - $signed({3'b000, gamut_low});
  assign clamped_high = headroom_high[12] ? 11'd0 : (headroom_high > 13'sd2047) ? 11'd2047 : headroom_high[10:0];
  assign clamped_low = headroom_low[12] ? 11'd0 : (headroom_low > 13'sd2047) ? 11'd2047 : headroom_low[10:0];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      difference[c] = component[c] - y;
      if (difference[c] > 13'sd2047) begin
        vector_next[c] = 12'sd2047;
      end else if (difference[c] < -13'sd2048) begin
        vector_next[c] = -12'sd2048;
      end else begin
        vector_next[c] = difference[c][11:0];
      end
    end
  end

  // EARLY SKIP TEST
  // A component with h >= 2a leaves the ratio stage saturated, so it skips
  // the reciprocal. The test is taken from the stage inputs, beside the
  // vector arithmetic, so that vector_a and vector_h can hold as well. For
  // |C - y| above 1023 twice the excursion exceeds any headroom, and within
  // that bound neither the saturation of C - y nor the clamps of the
  // headroom can change the outcome.
  logic signed [13:0] margin_high [3];     // GAMUT_HIGH - y - 2 (C - y)
  logic signed [13:0] margin_low [3];      // y - GAMUT_LOW + 2 (C - y)
  logic [2:0]         skip_next;
  logic [2:0]         operand_enable;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      margin_high[c] = $signed({4'b0000, gamut_high}) + 14'(y) - (14'(component[c]) <<< 1);
      margin_low[c] = (14'(component[c]) <<< 1) - 14'(y) - $signed({4'b0000, gamut_low});
      skip_next[c] = (component[c] == y)
                   || (difference[c][12:10] == 3'b000 && difference[c][9:0] != 10'd0 && !margin_high[c][13])
                   || (difference[c][12:10] == 3'b111 && difference[c][9:0] != 10'd0 && !margin_low[c][13]);
      operand_enable[c] = advance & in_valid & ~skip_next[c];
    end
  end

  // VECTOR REGISTERS
  logic               vector_clk;
  logic signed [11:0] vector_y;
  logic signed [11:0] vector_d [3];
  logic [2:0]         vector_skip;
  logic [11:0]        vector_a [3];
  logic [10:0]        vector_h [3];

  mg_clock_gate u_gate_vector (.clk(clk), .enable(advance & in_valid), .test_enable(scan_en), .gated_clk(vector_clk));

  // vector_y and vector_d feed the delay store, so they load for every pixel.
  always_ff @(posedge vector_clk or negedge rst_n) begin
    if (!rst_n) begin
      vector_y <= '0;
      vector_skip <= '0;
      for (int c = 0; c < 3; c++) begin
        vector_d[c] <= '0;
      end
    end else begin
      vector_y <= y;
      vector_skip <= skip_next;
      for (int c = 0; c < 3; c++) begin
        vector_d[c] <= vector_next[c];
      end
    end
  end

  for (genvar c = 0; c < 3; c++) begin : g_operand
    logic operand_clk;

    mg_clock_gate u_gate_operand (.clk(clk), .enable(operand_enable[c]), .test_enable(scan_en), .gated_clk(operand_clk));

    always_ff @(posedge operand_clk or negedge rst_n) begin
      if (!rst_n) begin
        vector_a[c] <= '0;
        vector_h[c] <= '0;
      end else begin
        vector_a[c] <= vector_next[c][11] ? 12'(-vector_next[c]) : vector_next[c];
        vector_h[c] <= vector_next[c][11] ? clamped_low : clamped_high;
      end
    end
  end

  // DELAY STORE
  // Luma and the difference vector are only carried through stages 2 to 4. The
  // store is written from stage 1 on every advance, valid or not, because stage 1
  // holds the last valid pixel through bubbles just as the copies did. The entry
  // under the pointer is the one written DELAY advances ago, which is what stage 4
  // would hold.
  localparam int DELAY = 3;

  logic [DELAY-1:0]   store_pointer;
  logic signed [11:0] delay_store_y [DELAY];
  logic signed [11:0] delay_store_d [DELAY][3];
  logic signed [11:0] delay_y;
  logic signed [11:0] delay_d [3];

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
        for (int c = 0; c < 3; c++) begin
          delay_store_d[i][c] <= '0;
        end
      end else begin
        delay_store_y[i] <= vector_y;
        for (int c = 0; c < 3; c++) begin
          delay_store_d[i][c] <= vector_d[c];
        end
      end
    end
  end

  always_comb begin
    delay_y = '0;
    for (int c = 0; c < 3; c++) begin
      delay_d[c] = '0;
    end
    for (int i = 0; i < DELAY; i++) begin
      delay_y = delay_y | (delay_store_y[i] & {12{store_pointer[i]}});
      for (int c = 0; c < 3; c++) begin
        delay_d[c] = delay_d[c] | (delay_store_d[i][c] & {12{store_pointer[i]}});
      end
    end
  end

  // STAGE 2 RECIPROCAL
  logic [15:0] recip_next [3];
  logic [3:0]  exponent_next [3];

  for (genvar c = 0; c < 3; c++) begin : g_reciprocal
    mg_reciprocal u_reciprocal (
      .magnitude(vector_a[c]),
      .recip    (recip_next[c]),
      .exponent (exponent_next[c])
    );
  end

  logic               recip_clk;
  logic [10:0]        recip_h [3];
  logic [15:0]        recip_r [3];
  logic [3:0]         recip_e [3];
  logic [2:0]         recip_skip;          // also set for a zero excursion
  logic [2:0]         reciprocal_enable;

  assign reciprocal_enable = {3{advance & stage_valid[1]}} & ~vector_skip;

  mg_clock_gate u_gate_recip (.clk(clk), .enable(advance & stage_valid[1]), .test_enable(scan_en), .gated_clk(recip_clk));

  always_ff @(posedge recip_clk or negedge rst_n) begin
    if (!rst_n) begin
      recip_skip <= '0;
    end else begin
      recip_skip <= vector_skip;
    end
  end

  // A skipped component keeps its reciprocal registers, and the ratio stage
  // does not read them.
  for (genvar c = 0; c < 3; c++) begin : g_recip_component
    logic component_clk;

    mg_clock_gate u_gate_component (.clk(clk), .enable(reciprocal_enable[c]), .test_enable(scan_en), .gated_clk(component_clk));

    always_ff @(posedge component_clk or negedge rst_n) begin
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

  // STAGE 3 RATIO
  // The ratio is kept one bit wider than the scale, before its final rounding step
  // and limited to 16382, so that the minimum can be taken ahead of the rounding.
  // A skipped component takes the limit, which is also what its unskipped
  // product gives.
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

  mg_clock_gate u_gate_ratio (.clk(clk), .enable(advance & stage_valid[2]), .test_enable(scan_en), .gated_clk(ratio_clk));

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

  // STAGE 4 MINIMUM AND SQUARE
  // Rounding, the knee start and the clamp are monotone in the ratio, so they
  // are taken on each component beside the compares, and the minimum only
  // selects among the results. Equal ratios may be picked in either order.
  logic [12:0]        component_scale [3];
  logic [13:0]        knee_end;
  logic signed [13:0] knee_offset [3];
  logic signed [14:0] knee_excess [3];
  logic [12:0]        component_position [3];
  logic               lower_1_0;
  logic               lower_2_0;
  logic               lower_2_1;
  logic [12:0]        scale;
  logic [12:0]        knee_position;
  // rounded-off fraction
  // verilator lint_off UNUSEDSIGNAL
  logic [26:0]        square;
  // verilator lint_on UNUSEDSIGNAL

  assign knee_end = {1'b0, knee_start} + {1'b0, knee_span};

  // Rounding half up and halving give ratio_w[13:1] + ratio_w[0].
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      component_scale[c] = ratio_w[c][13:1] + 13'(ratio_w[c][0]);
      knee_offset[c] = $signed({1'b0, ratio_w[c][13:1]}) + $signed({13'd0, ratio_w[c][0]}) - $signed({1'b0, knee_start});
      knee_excess[c] = $signed({2'b00, ratio_w[c][13:1]}) + $signed({14'd0, ratio_w[c][0]}) - $signed({1'b0, knee_end});
      if (knee_offset[c][13]) begin
        component_position[c] = 13'd0;
      end else if (knee_excess[c] > 15'sd0) begin
        component_position[c] = knee_span;
      end else begin
        component_position[c] = knee_offset[c][12:0];
      end
    end
  end

  assign lower_1_0 = ratio_w[1] < ratio_w[0];
  assign lower_2_0 = ratio_w[2] < ratio_w[0];
  assign lower_2_1 = ratio_w[2] < ratio_w[1];

  always_comb begin
    if (lower_2_0 && lower_2_1) begin
      scale = component_scale[2];
      knee_position = component_position[2];
    end else if (lower_1_0) begin
      scale = component_scale[1];
      knee_position = component_position[1];
    end else begin
      scale = component_scale[0];
      knee_position = component_position[0];
    end
  end

  assign square = knee_position * knee_position + 27'd2048;

  logic               square_clk;
  logic [12:0]        square_s;
  logic [13:0]        square_u;

  mg_clock_gate u_gate_square (.clk(clk), .enable(advance & stage_valid[3]), .test_enable(scan_en), .gated_clk(square_clk));

  always_ff @(posedge square_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_s <= '0;
      square_u <= '0;
    end else begin
      square_s <= scale;
      square_u <= square[25:12];
    end
  end

  // STAGE 5 KNEE PRODUCT AND GAIN
  // rounded-off fraction
  // verilator lint_off UNUSEDSIGNAL
  logic signed [28:0] bend_product;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [16:0] bend;
  logic signed [17:0] gain_difference;
  logic [12:0]        gain_next;

  assign bend_product = $signed({1'b0, square_u}) * knee_curve + 29'sd2048;
  assign bend = bend_product[28:12];
  assign gain_difference = 18'($signed({1'b0, square_s})) - 18'(bend);
  assign gain_next = gain_difference[17] ? 13'd0 : (gain_difference > 18'sd4096) ? 13'd4096 : gain_difference[12:0];

  logic               gain_clk;
  logic signed [11:0] gain_y;
  logic signed [11:0] gain_d [3];
  logic [12:0]        gain_g;

  mg_clock_gate u_gate_gain (.clk(clk), .enable(advance & stage_valid[4]), .test_enable(scan_en), .gated_clk(gain_clk));

  // The bypass forces unity gain, which is not a pass-through: a difference
  // vector saturated in stage 1 stays saturated.
  always_ff @(posedge gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_y <= '0;
      gain_g <= '0;
      for (int c = 0; c < 3; c++) begin
        gain_d[c] <= '0;
      end
    end else begin
      gain_y <= delay_y;
      gain_g <= knee_bypass ? 13'd4096 : gain_next;
      for (int c = 0; c < 3; c++) begin
        gain_d[c] <= delay_d[c];
      end
    end
  end

  // STAGE 6 APPLY
  logic signed [25:0] applied_product [3];
  logic signed [14:0] applied_sum [3];
  logic [11:0]        applied [3];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      applied_product[c] = gain_d[c] * $signed({1'b0, gain_g}) + 26'sd2048;
      applied_sum[c] = 15'(gain_y) + 15'($signed(applied_product[c][25:12]));
      if (applied_sum[c] > 15'sd2047) begin
        applied[c] = 12'h7FF;
      end else if (applied_sum[c] < -15'sd2048) begin
        applied[c] = 12'h800;
      end else begin
        applied[c] = applied_sum[c][11:0];
      end
    end
  end

  logic apply_clk;
  logic apply_corrected;

  mg_clock_gate u_gate_apply (.clk(clk), .enable(advance & stage_valid[5]), .test_enable(scan_en), .gated_clk(apply_clk));

  always_ff @(posedge apply_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_r <= '0;
      out_g <= '0;
      out_b <= '0;
      apply_corrected <= 1'b0;
    end else begin
      out_r <= applied[0];
      out_g <= applied[1];
      out_b <= applied[2];
      apply_corrected <= gain_g != 13'd4096;
    end
  end

  // The pulse is taken in the advancing cycle that moves the pixel on, so it is high
  // for exactly one cycle however long the pipeline is frozen.
  assign corrected = out_valid & apply_corrected & advance;

endmodule
