// Horizontal chroma interpolator: 4:2:2 pairs to one Cb and Cr per pixel with taps (-1, 9, 9, -1)/16.
module mg_hinterp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,

  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic        in_fstart,
  input  logic        in_field,
  input  logic        in_odd,
  input  logic [11:0] in_y,
  input  logic [11:0] in_cb,          // pair of the last odd pixel
  input  logic [11:0] in_cr,

  output logic        out_valid,
  output logic        out_first,
  output logic        out_last,
  output logic        out_fstart,
  output logic        out_field,
  output logic [11:0] out_y,
  output logic [11:0] out_cb,
  output logic [11:0] out_cr,
  output logic        busy
);

  // P(c, -256) and P(c, 2304) reduce to (8 - c) >>> 4 and (9c + 8) >>> 4.
  function automatic logic signed [12:0] outer_tap(input logic signed [11:0] sample);
    logic signed [12:0] sum;
    sum = 13'sd8 - 13'(sample);
    return sum >>> 4;
  endfunction

  function automatic logic signed [12:0] inner_tap(input logic signed [11:0] sample);
    logic signed [16:0] sum;
    sum = (17'(sample) <<< 3) + 17'(sample) + 17'sd8;
    return 13'(sum >>> 4);
  endfunction

  function automatic logic signed [11:0] saturate(input logic signed [12:0] value);
    if (value > 13'sd2047) begin
      return 12'sd2047;
    end else if (value < -13'sd2048) begin
      return -12'sd2048;
    end else begin
      return value[11:0];
    end
  endfunction

  typedef struct packed {
    logic        first;
    logic        last;
    logic        fstart;
    logic        field;
    logic        odd;
    logic [11:0] y;
  } sideband_t;

  // STAGES 8 TO 11
  sideband_t  in_side;
  logic       valid_8_q;
  logic       valid_9_q;
  logic       valid_10_q;
  logic       valid_11_q;
  sideband_t  side_8_q;
  sideband_t  side_9_q;
  sideband_t  side_10_q;
  sideband_t  side_11_q;
  logic       stage_8_clk;
  logic       stage_9_clk;
  logic       stage_10_clk;
  logic       stage_11_clk;

  assign in_side = '{first: in_first, last: in_last, fstart: in_fstart, field: in_field, odd: in_odd, y: in_y};

  mg_clock_gate u_gate_stage_8 (
    .clk(clk),
    .enable(advance & in_valid),
    .test_enable(scan_en),
    .gated_clk(stage_8_clk)
  );

  mg_clock_gate u_gate_stage_9 (
    .clk(clk),
    .enable(advance & valid_8_q),
    .test_enable(scan_en),
    .gated_clk(stage_9_clk)
  );

  mg_clock_gate u_gate_stage_10 (
    .clk(clk),
    .enable(advance & valid_9_q),
    .test_enable(scan_en),
    .gated_clk(stage_10_clk)
  );

  mg_clock_gate u_gate_stage_11 (
    .clk(clk),
    .enable(advance & valid_10_q),
    .test_enable(scan_en),
    .gated_clk(stage_11_clk)
  );

  always_ff @(posedge stage_8_clk or negedge rst_n) begin
    if (!rst_n) begin
      side_8_q <= '0;
    end else begin
      side_8_q <= in_side;
    end
  end

  always_ff @(posedge stage_9_clk or negedge rst_n) begin
    if (!rst_n) begin
      side_9_q <= '0;
    end else begin
      side_9_q <= side_8_q;
    end
  end

  always_ff @(posedge stage_10_clk or negedge rst_n) begin
    if (!rst_n) begin
      side_10_q <= '0;
    end else begin
      side_10_q <= side_9_q;
    end
  end

  always_ff @(posedge stage_11_clk or negedge rst_n) begin
    if (!rst_n) begin
      side_11_q <= '0;
    end else begin
      side_11_q <= side_10_q;
    end
  end

  // CHROMA PER PIXEL
  // Each pixel carries one component of its pair down the stages, Cb on the
  // even pixel and Cr on the odd one. The even pixel picks its Cb up at
  // stage 9, once the odd pixel behind it has completed the pair.
  // chroma_N_q belongs to the pixel in stage N (stage 12 is the output).
  logic [11:0] chroma_9_q;
  logic [11:0] chroma_10_q;
  logic [11:0] chroma_11_q;
  logic [11:0] chroma_12_q;
  logic [11:0] chroma_13_q;
  logic [11:0] chroma_14_q;
  logic        valid_13_q;
  logic        out_clk;
  logic        stage_13_clk;
  logic        stage_14_clk;

  always_ff @(posedge stage_9_clk or negedge rst_n) begin
    if (!rst_n) begin
      chroma_9_q <= '0;
    end else begin
      chroma_9_q <= side_8_q.odd ? in_cr : in_cb;
    end
  end

  always_ff @(posedge stage_10_clk or negedge rst_n) begin
    if (!rst_n) begin
      chroma_10_q <= '0;
    end else begin
      chroma_10_q <= chroma_9_q;
    end
  end

  always_ff @(posedge stage_11_clk or negedge rst_n) begin
    if (!rst_n) begin
      chroma_11_q <= '0;
    end else begin
      chroma_11_q <= chroma_10_q;
    end
  end

  mg_clock_gate u_gate_stage_13 (
    .clk(clk),
    .enable(advance & out_valid),
    .test_enable(scan_en),
    .gated_clk(stage_13_clk)
  );

  mg_clock_gate u_gate_stage_14 (
    .clk(clk),
    .enable(advance & valid_13_q),
    .test_enable(scan_en),
    .gated_clk(stage_14_clk)
  );

  // VALID BITS
  // Clocked only when an advance would change a bit.
  logic [5:0] sideband;
  logic [5:0] sideband_next;
  logic       sideband_clk;

  assign sideband = {valid_8_q, valid_9_q, valid_10_q, valid_11_q, out_valid, valid_13_q};
  assign sideband_next = {in_valid, valid_8_q, valid_9_q, valid_10_q, valid_11_q, out_valid};

  mg_clock_gate u_gate_sideband (
    .clk        (clk),
    .enable     (advance & (sideband_next != sideband)),
    .test_enable(scan_en),
    .gated_clk  (sideband_clk)
  );

  always_ff @(posedge sideband_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_8_q <= 1'b0;
      valid_9_q <= 1'b0;
      valid_10_q <= 1'b0;
      valid_11_q <= 1'b0;
      out_valid <= 1'b0;
      valid_13_q <= 1'b0;
    end else begin
      {valid_8_q, valid_9_q, valid_10_q, valid_11_q, out_valid, valid_13_q} <= sideband_next;
    end
  end

  always_ff @(posedge stage_13_clk or negedge rst_n) begin
    if (!rst_n) begin
      chroma_13_q <= '0;
    end else begin
      chroma_13_q <= chroma_12_q;
    end
  end

  always_ff @(posedge stage_14_clk or negedge rst_n) begin
    if (!rst_n) begin
      chroma_14_q <= '0;
    end else begin
      chroma_14_q <= chroma_13_q;
    end
  end

  // WINDOW FOR ODD PIXELS
  // Odd pixel 2i+1 in stage 11 takes pairs i-1 to i+2 from stages 14/13,
  // 12/11, 10/9 and the pair input. Pairs beyond the line are replaced by
  // its first or last pair, found from the first and last flags nearby.
  logic              pixel_one;         // pixel 2i+1 is pixel 1 of its line
  logic              last_here;         // pixel 2i+1 is the last pixel
  logic              last_near;         // pixel 2i+3 is the last pixel
  logic [3:0][11:0]  cb_window;
  logic [3:0][11:0]  cr_window;

  assign pixel_one = out_valid & out_first;
  assign last_here = side_11_q.last;
  assign last_near = valid_9_q & side_9_q.last;

  always_comb begin
    cb_window[1] = chroma_12_q;
    cr_window[1] = chroma_11_q;

    if (pixel_one) begin
      cb_window[0] = chroma_12_q;
      cr_window[0] = chroma_11_q;
    end else begin
      cb_window[0] = chroma_14_q;
      cr_window[0] = chroma_13_q;
    end

    if (last_here) begin
      cb_window[2] = chroma_12_q;
      cr_window[2] = chroma_11_q;
    end else begin
      cb_window[2] = chroma_10_q;
      cr_window[2] = chroma_9_q;
    end

    if (last_here) begin
      cb_window[3] = chroma_12_q;
      cr_window[3] = chroma_11_q;
    end else if (last_near) begin
      cb_window[3] = chroma_10_q;
      cr_window[3] = chroma_9_q;
    end else begin
      cb_window[3] = in_cb;
      cr_window[3] = in_cr;
    end
  end

  logic signed [12:0] cb_sum;
  logic signed [12:0] cr_sum;

  assign cb_sum = outer_tap($signed(cb_window[0])) + inner_tap($signed(cb_window[1]))
                + inner_tap($signed(cb_window[2])) + outer_tap($signed(cb_window[3]));
  assign cr_sum = outer_tap($signed(cr_window[0])) + inner_tap($signed(cr_window[1]))
                + inner_tap($signed(cr_window[2])) + outer_tap($signed(cr_window[3]));

  // STAGE 12: OUTPUT
  // Even pixel 2i takes pair i as it stands, Cb from itself and Cr from the
  // odd pixel behind it.
  mg_clock_gate u_gate_out (
    .clk(clk),
    .enable(advance & valid_11_q),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_fstart <= 1'b0;
      out_field <= 1'b0;
      out_y <= '0;
      out_cb <= '0;
      out_cr <= '0;
      chroma_12_q <= '0;
    end else begin
      out_first <= side_11_q.first;
      out_last <= side_11_q.last;
      out_fstart <= side_11_q.fstart;
      out_field <= side_11_q.field;
      out_y <= side_11_q.y;
      chroma_12_q <= chroma_11_q;
      if (side_11_q.odd) begin
        out_cb <= saturate(cb_sum);
        out_cr <= saturate(cr_sum);
      end else begin
        out_cb <= chroma_11_q;
        out_cr <= chroma_10_q;
      end
    end
  end

  assign busy = valid_8_q | valid_9_q | valid_10_q | valid_11_q | out_valid | valid_13_q;

endmodule
