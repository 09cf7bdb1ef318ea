// Back matrix from RGB to YCbCr: three luma products, then two color-difference scales.
module mg_rgb_to_ycc (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               advance,
  input  logic               load,
  // Only the five back matrix terms of the staged set are used here.
  // verilator lint_off UNUSEDSIGNAL
  input  mg_pkg::coeff_set_t staged,
  // verilator lint_on UNUSEDSIGNAL
  input  logic               in_valid,
  input  logic               in_first,
  input  logic               in_last,
  input  logic               in_fstart,
  input  logic               in_field,
  input  logic [11:0]        in_r,
  input  logic [11:0]        in_g,
  input  logic [11:0]        in_b,
  output logic               out_valid,
  output logic               out_first,
  output logic               out_last,
  output logic               out_fstart,
  output logic               out_field,
  output logic [11:0]        out_y,
  output logic [11:0]        out_cb,
  output logic [11:0]        out_cr,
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

  function automatic logic signed [11:0] saturate(input logic signed [16:0] value);
    if (value > 17'sd2047) begin
      return 12'sd2047;
    end
    if (value < -17'sd2048) begin
      return -12'sd2048;
    end
    return value[11:0];
  endfunction

  // ACTIVE COEFFICIENTS
  logic               coeff_clk;
  logic signed [13:0] k_y_r;
  logic signed [13:0] k_y_g;
  logic signed [13:0] k_y_b;
  logic signed [13:0] k_cb;
  logic signed [13:0] k_cr;

  mg_clock_gate u_gate_coeff (.clk(clk), .enable(load), .test_enable(scan_en), .gated_clk(coeff_clk));

  always_ff @(posedge coeff_clk or negedge rst_n) begin
    if (!rst_n) begin
      k_y_r <= RESET_SET.k_y_r;
      k_y_g <= RESET_SET.k_y_g;
      k_y_b <= RESET_SET.k_y_b;
      k_cb <= RESET_SET.k_cb;
      k_cr <= RESET_SET.k_cr;
    end else begin
      k_y_r <= staged.k_y_r;
      k_y_g <= staged.k_y_g;
      k_y_b <= staged.k_y_b;
      k_cb <= staged.k_cb;
      k_cr <= staged.k_cr;
    end
  end

  // STAGE 1 LUMA
  logic signed [11:0] r;
  logic signed [11:0] g;
  logic signed [11:0] b;
  logic signed [15:0] luma_sum;

  assign r = in_r;
  assign g = in_g;
  assign b = in_b;
  assign luma_sum = 16'(scaled(r, k_y_r)) + 16'(scaled(g, k_y_g)) + 16'(scaled(b, k_y_b));

  logic               luma_clk;
  logic               luma_valid;
  logic               luma_first;
  logic               luma_last;
  logic               luma_fstart;
  logic               luma_field;
  logic signed [15:0] luma_total;     // saturated in stage 2
  logic signed [11:0] luma_r;
  logic signed [11:0] luma_b;

  mg_clock_gate u_gate_luma (.clk(clk), .enable(advance & in_valid), .test_enable(scan_en), .gated_clk(luma_clk));

  always_ff @(posedge luma_clk or negedge rst_n) begin
    if (!rst_n) begin
      luma_total <= '0;
      luma_r <= '0;
      luma_b <= '0;
    end else begin
      luma_total <= luma_sum;
      luma_r <= r;
      luma_b <= b;
    end
  end

  // STAGE 2 COLOR DIFFERENCES
  // The luma saturation moves here from stage 1, which has no slack left for
  // it. The differences are taken from the unsaturated sum and the saturated
  // case is chosen after them, which keeps the saturation off the subtraction.
  logic               luma_high;
  logic               luma_low;
  logic signed [11:0] luma_y;
  logic signed [11:0] b_minus_y;
  logic signed [11:0] r_minus_y;

  assign luma_high = luma_total > 16'sd2047;
  assign luma_low = luma_total < -16'sd2048;
  assign luma_y = saturate(17'(luma_total));

  always_comb begin
    if (luma_high) begin
      b_minus_y = saturate(17'(luma_b) - 17'sd2047);
      r_minus_y = saturate(17'(luma_r) - 17'sd2047);
    end else if (luma_low) begin
      b_minus_y = saturate(17'(luma_b) + 17'sd2048);
      r_minus_y = saturate(17'(luma_r) + 17'sd2048);
    end else begin
      b_minus_y = saturate(17'(luma_b) - 17'(luma_total));
      r_minus_y = saturate(17'(luma_r) - 17'(luma_total));
    end
  end

  logic difference_clk;

  mg_clock_gate u_gate_difference (.clk(clk), .enable(advance & luma_valid), .test_enable(scan_en), .gated_clk(difference_clk));

  always_ff @(posedge difference_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_y <= '0;
      out_cb <= '0;
      out_cr <= '0;
    end else begin
      out_y <= luma_y;
      out_cb <= saturate(17'(scaled(b_minus_y, k_cb)));
      out_cr <= saturate(17'(scaled(r_minus_y, k_cr)));
    end
  end

  // SIDEBAND
  // Clocked only when an advance would change a bit.
  logic [9:0] sideband;
  logic [9:0] sideband_next;
  logic       sideband_clk;

  assign sideband = {luma_valid, luma_first, luma_last, luma_fstart, luma_field,
                     out_valid, out_first, out_last, out_fstart, out_field};
  assign sideband_next = {in_valid, in_first, in_last, in_fstart, in_field,
                          luma_valid, luma_first, luma_last, luma_fstart, luma_field};

  mg_clock_gate u_gate_sideband (
    .clk        (clk),
    .enable     (advance & (sideband_next != sideband)),
    .test_enable(scan_en),
    .gated_clk  (sideband_clk)
  );

  always_ff @(posedge sideband_clk or negedge rst_n) begin
    if (!rst_n) begin
      luma_valid <= 1'b0;
      luma_first <= 1'b0;
      luma_last <= 1'b0;
      luma_fstart <= 1'b0;
      luma_field <= 1'b0;
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_fstart <= 1'b0;
      out_field <= 1'b0;
    end else begin
      {luma_valid, luma_first, luma_last, luma_fstart, luma_field,
       out_valid, out_first, out_last, out_fstart, out_field} <= sideband_next;
    end
  end

  assign busy = luma_valid | out_valid;

endmodule
