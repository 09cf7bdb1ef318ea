// Symmetric decimation filter from 4:4:4 to 4:2:2 with one engine alternating Cb and Cr.
module mg_decimate #(
  parameter int DECIM_TAPS = 15
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               advance,
  input  logic               load,
  // Only the decimation taps of the staged set are used here.
  // verilator lint_off UNUSEDSIGNAL
  input  mg_pkg::coeff_set_t staged,
  // verilator lint_on UNUSEDSIGNAL
  input  logic               in_valid,
  input  logic               in_first,
  input  logic               in_last,
  input  logic               in_fstart,
  input  logic               in_field,
  input  logic [11:0]        in_y,
  input  logic [11:0]        in_cb,
  input  logic [11:0]        in_cr,
  output logic               out_valid,
  output logic               out_first,
  output logic               out_last,
  output logic               out_fstart,
  output logic               out_field,
  output logic [11:0]        out_y,
  output logic [11:0]        out_c,
  output logic               busy
);

  localparam int HALF = (DECIM_TAPS - 1) / 2;
  localparam int STAGES = (DECIM_TAPS + 6) / 6;
  // The first stage takes the products left over from full rows of three, because
  // it also carries the pre-adders of the mirrored samples.
  localparam int LEAD = HALF + 1 - 3 * (STAGES - 1);
  localparam mg_pkg::coeff_set_t RESET_SET = mg_pkg::coeff_reset(DECIM_TAPS);

  function automatic logic signed [14:0] scaled(input logic signed [12:0] sample, input logic signed [13:0] coeff);
    // rounded-off fraction
    // verilator lint_off UNUSEDSIGNAL
    logic signed [26:0] full;
    // verilator lint_on UNUSEDSIGNAL
    full = sample * coeff + 27'sd2048;
    return full[26:12];
  endfunction

  // ACTIVE COEFFICIENTS
  logic               coeff_clk;
  logic signed [13:0] taps [HALF+1];

  mg_clock_gate u_gate_coeff (.clk(clk), .enable(load), .test_enable(scan_en), .gated_clk(coeff_clk));

  always_ff @(posedge coeff_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k <= HALF; k++) begin
        taps[k] <= RESET_SET.decim_h[k];
      end
    end else begin
      for (int k = 0; k <= HALF; k++) begin
        taps[k] <= staged.decim_h[k];
      end
    end
  end

  // WINDOW SIDEBAND
  // Slot k of the lookahead holds the pixel k places ahead of the center. The input
  // itself is the farthest sample, so the window adds no cycle of its own.
  logic [HALF-1:1] ahead_valid;
  logic [HALF-1:1] ahead_first;
  logic [HALF-1:1] ahead_last;
  logic [HALF-1:1] ahead_fstart;
  logic [HALF-1:1] ahead_field;
  logic [HALF-1:1] ahead_odd;
  logic            center_valid;
  logic            center_first;
  logic            center_last;
  logic            center_fstart;
  logic            center_field;
  logic            center_odd;
  logic            in_odd;
  logic            new_line;

  assign in_odd = ~in_first & ~ahead_odd[HALF-1];
  assign new_line = ahead_valid[1] & ahead_first[1];

  // LINE END
  // Once the last pixel of the center's line has come in, every later sample is
  // replaced by it. Bit k of beyond marks slot k as past that pixel, and line_done
  // does the same for the input.
  logic            line_done;
  logic [HALF-1:1] beyond;
  logic            line_done_next;
  logic [HALF-1:1] beyond_next;

  assign line_done_next = ~new_line & (line_done | (in_valid & in_last));
  assign beyond_next = new_line ? '0 : {line_done, beyond[HALF-1:2]};

  logic               edge_clk;
  logic signed [11:0] edge_cb;
  logic signed [11:0] edge_cr;

  mg_clock_gate u_gate_edge (.clk(clk), .enable(advance & in_valid & in_last), .test_enable(scan_en), .gated_clk(edge_clk));

  always_ff @(posedge edge_clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_cb <= '0;
      edge_cr <= '0;
    end else begin
      edge_cb <= in_cb;
      edge_cr <= in_cr;
    end
  end

  // WINDOW SAMPLES
  // Behind the center the slots are filled with the first pixel when a line starts,
  // which clamps the look-behind to the line.
  logic               window_enable;
  logic               window_clk;
  logic signed [11:0] window_y;
  logic signed [11:0] ahead_cb [1:HALF-1];
  logic signed [11:0] ahead_cr [1:HALF-1];
  logic signed [11:0] center_y;
  logic signed [11:0] center_cb;
  logic signed [11:0] center_cr;
  logic signed [11:0] behind_cb [1:HALF];
  logic signed [11:0] behind_cr [1:HALF+1];

  assign window_enable = advance & (in_valid | (|ahead_valid) | center_valid);

  mg_clock_gate u_gate_window (
    .clk        (clk),
    .enable     (window_enable),
    .test_enable(scan_en),
    .gated_clk  (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k < HALF; k++) begin
        ahead_cb[k] <= '0;
        ahead_cr[k] <= '0;
      end
      center_y <= '0;
      center_cb <= '0;
      center_cr <= '0;
      for (int k = 1; k <= HALF; k++) begin
        behind_cb[k] <= '0;
      end
      for (int k = 1; k <= HALF + 1; k++) begin
        behind_cr[k] <= '0;
      end
    end else begin
      ahead_cb[HALF-1] <= in_cb;
      ahead_cr[HALF-1] <= in_cr;
      for (int k = 1; k < HALF - 1; k++) begin
        ahead_cb[k] <= ahead_cb[k+1];
        ahead_cr[k] <= ahead_cr[k+1];
      end
      center_y <= window_y;
      center_cb <= ahead_cb[1];
      center_cr <= ahead_cr[1];
      if (new_line) begin
        for (int k = 1; k <= HALF; k++) begin
          behind_cb[k] <= ahead_cb[1];
        end
        for (int k = 1; k <= HALF + 1; k++) begin
          behind_cr[k] <= ahead_cr[1];
        end
      end else begin
        behind_cb[1] <= center_cb;
        behind_cr[1] <= center_cr;
        for (int k = 2; k <= HALF; k++) begin
          behind_cb[k] <= behind_cb[k-1];
        end
        for (int k = 2; k <= HALF + 1; k++) begin
          behind_cr[k] <= behind_cr[k-1];
        end
      end
    end
  end

  // WINDOW LUMA STORE
  // Luma is only carried through the lookahead slots. It goes into a store written
  // on every window shift, and the entry under the pointer is the one the last slot
  // would hold.
  logic [HALF-2:0]    window_pointer;
  logic signed [11:0] window_store [HALF-1];

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_pointer <= {{(HALF-2){1'b0}}, 1'b1};
    end else begin
      window_pointer <= {window_pointer[HALF-3:0], window_pointer[HALF-2]};
    end
  end

  for (genvar i = 0; i < HALF - 1; i++) begin : g_window_store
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
    for (int i = 0; i < HALF - 1; i++) begin
      window_y = window_y | (window_store[i] & {12{window_pointer[i]}});
    end
  end

  // MIRRORED SUMS
  // An even pixel filters Cb around itself. An odd pixel filters Cr around the even
  // pixel before it, so its window sits one place further back.
  logic signed [11:0] clamped_cb [1:HALF];
  logic signed [11:0] clamped_cr [0:HALF-1];
  logic signed [12:0] operand [0:HALF];

  assign clamped_cb[HALF] = line_done ? edge_cb : in_cb;
  assign clamped_cr[0] = center_cr;

  for (genvar k = 1; k < HALF; k++) begin : g_clamp
    assign clamped_cb[k] = beyond[k] ? edge_cb : ahead_cb[k];
    assign clamped_cr[k] = beyond[k] ? edge_cr : ahead_cr[k];
  end

  assign operand[0] = center_odd ? 13'(behind_cr[1]) : 13'(center_cb);

  for (genvar k = 1; k <= HALF; k++) begin : g_operand
    assign operand[k] = center_odd ? clamped_cr[k-1] + behind_cr[k+1] : clamped_cb[k] + behind_cb[k];
  end

  // PRODUCT STAGES
  logic [STAGES:1] stage_valid;
  logic [STAGES:1] stage_first;
  logic [STAGES:1] stage_last;
  logic [STAGES:1] stage_fstart;
  logic [STAGES:1] stage_field;

  // SIDEBAND CLOCK
  // Window, line-end and stage sideband change only at line and field edges, so
  // they are clocked only when an advance would change a bit. The odd bits flip
  // on every advance and stay on the unit clock.
  localparam int SIDEBAND_BITS = 5 * (HALF - 1) + 5 + HALF + 5 * STAGES;

  logic [SIDEBAND_BITS-1:0] sideband;
  logic [SIDEBAND_BITS-1:0] sideband_next;
  logic                     sideband_clk;

  assign sideband = {ahead_valid, ahead_first, ahead_last, ahead_fstart, ahead_field,
                     center_valid, center_first, center_last, center_fstart, center_field,
                     line_done, beyond,
                     stage_valid, stage_first, stage_last, stage_fstart, stage_field};
  assign sideband_next = {in_valid, ahead_valid[HALF-1:2], in_first, ahead_first[HALF-1:2],
                          in_last, ahead_last[HALF-1:2], in_fstart, ahead_fstart[HALF-1:2],
                          in_field, ahead_field[HALF-1:2],
                          ahead_valid[1], ahead_first[1], ahead_last[1], ahead_fstart[1], ahead_field[1],
                          line_done_next, beyond_next,
                          stage_valid[STAGES-1:1], center_valid, stage_first[STAGES-1:1], center_first,
                          stage_last[STAGES-1:1], center_last, stage_fstart[STAGES-1:1], center_fstart,
                          stage_field[STAGES-1:1], center_field};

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
      line_done <= 1'b0;
      beyond <= '0;
      stage_valid <= '0;
      stage_first <= '0;
      stage_last <= '0;
      stage_fstart <= '0;
      stage_field <= '0;
    end else begin
      {ahead_valid, ahead_first, ahead_last, ahead_fstart, ahead_field,
       center_valid, center_first, center_last, center_fstart, center_field,
       line_done, beyond,
       stage_valid, stage_first, stage_last, stage_fstart, stage_field} <= sideband_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_odd <= '0;
      center_odd <= 1'b0;
    end else if (advance) begin
      ahead_odd <= {in_odd, ahead_odd[HALF-1:2]};
      center_odd <= ahead_odd[1];
    end
  end

  // Each stage holds only the mirrored sums still to be multiplied.
  logic signed [11:0] stage_y [1:STAGES];
  logic signed [18:0] partial [1:STAGES-1];
  logic signed [12:0] pending [1:STAGES-1][0:HALF];
  logic signed [11:0] filtered;

  for (genvar s = 1; s <= STAGES; s++) begin : g_stage
    localparam int FIRST = (s == 1) ? 0 : LEAD + 3 * (s - 2);
    localparam int NEXT = LEAD + 3 * (s - 1);

    logic               stage_clk;
    logic               stage_enable;
    logic signed [11:0] source_y;
    logic signed [18:0] source_sum;
    logic signed [12:0] source [FIRST:HALF];
    logic signed [18:0] row_sum;

    if (s == 1) begin : g_source
      assign stage_enable = advance & center_valid;
      assign source_y = center_y;
      assign source_sum = '0;
      for (genvar k = FIRST; k <= HALF; k++) begin : g_tap
        assign source[k] = operand[k];
      end
    end else begin : g_source
      assign stage_enable = advance & stage_valid[s-1];
      assign source_y = stage_y[s-1];
      assign source_sum = partial[s-1];
      for (genvar k = FIRST; k <= HALF; k++) begin : g_tap
        assign source[k] = pending[s-1][k];
      end
    end

    always_comb begin
      row_sum = source_sum;
      for (int k = FIRST; k < NEXT; k++) begin
        row_sum = row_sum + 19'(scaled(source[k], taps[k]));
      end
    end

    mg_clock_gate u_gate_stage (.clk(clk), .enable(stage_enable), .test_enable(scan_en), .gated_clk(stage_clk));

    logic signed [11:0] y_held;

    always_ff @(posedge stage_clk or negedge rst_n) begin
      if (!rst_n) begin
        y_held <= '0;
      end else begin
        y_held <= source_y;
      end
    end

    assign stage_y[s] = y_held;

    if (s < STAGES) begin : g_hold
      logic signed [18:0] sum_held;
      logic signed [12:0] operand_held [NEXT:HALF];

      always_ff @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
          sum_held <= '0;
          for (int k = NEXT; k <= HALF; k++) begin
            operand_held[k] <= '0;
          end
        end else begin
          sum_held <= row_sum;
          for (int k = NEXT; k <= HALF; k++) begin
            operand_held[k] <= source[k];
          end
        end
      end

      assign partial[s] = sum_held;
      for (genvar k = NEXT; k <= HALF; k++) begin : g_pending
        assign pending[s][k] = operand_held[k];
      end
    end else begin : g_hold
      always_ff @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
          filtered <= '0;
        end else if (row_sum > 19'sd2047) begin
          filtered <= 12'sd2047;
        end else if (row_sum < -19'sd2048) begin
          filtered <= -12'sd2048;
        end else begin
          filtered <= row_sum[11:0];
        end
      end
    end
  end

  assign out_valid = stage_valid[STAGES];
  assign out_first = stage_first[STAGES];
  assign out_last = stage_last[STAGES];
  assign out_fstart = stage_fstart[STAGES];
  assign out_field = stage_field[STAGES];
  assign out_y = stage_y[STAGES];
  assign out_c = filtered;
  assign busy = (|ahead_valid) | center_valid | (|stage_valid);

endmodule
