// Color matrix from YCbCr to RGB with unit luma terms and four chroma products.
module mg_ycc_to_rgb (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               advance,
  input  logic               load,
  // Only the four color matrix terms of the staged set are used here.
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
  output logic [11:0]        out_r,
  output logic [11:0]        out_g,
  output logic [11:0]        out_b,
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

  function automatic logic [11:0] saturate(input logic signed [15:0] value);
    if (value > 16'sd2047) begin
      return 12'h7FF;
    end
    if (value < -16'sd2048) begin
      return 12'h800;
    end
    return value[11:0];
  endfunction

  // ACTIVE COEFFICIENTS
  logic               coeff_clk;
  logic signed [13:0] k_r_cr;
  logic signed [13:0] k_g_cb;
  logic signed [13:0] k_g_cr;
  logic signed [13:0] k_b_cb;

  mg_clock_gate u_gate_coeff (.clk(clk), .enable(load), .test_enable(scan_en), .gated_clk(coeff_clk));

  always_ff @(posedge coeff_clk or negedge rst_n) begin
    if (!rst_n) begin
      k_r_cr <= RESET_SET.k_r_cr;
      k_g_cb <= RESET_SET.k_g_cb;
      k_g_cr <= RESET_SET.k_g_cr;
      k_b_cb <= RESET_SET.k_b_cb;
    end else begin
      k_r_cr <= staged.k_r_cr;
      k_g_cb <= staged.k_g_cb;
      k_g_cr <= staged.k_g_cr;
      k_b_cb <= staged.k_b_cb;
    end
  end

  // MATRIX
  logic signed [11:0] y;
  logic signed [11:0] cb;
  logic signed [11:0] cr;
  logic signed [15:0] sum_r;
  logic signed [15:0] sum_g;
  logic signed [15:0] sum_b;

  assign y = in_y;
  assign cb = in_cb;
  assign cr = in_cr;
  assign sum_r = 16'(y) + 16'(scaled(cr, k_r_cr));
  assign sum_g = 16'(y) + 16'(scaled(cb, k_g_cb)) + 16'(scaled(cr, k_g_cr));
  assign sum_b = 16'(y) + 16'(scaled(cb, k_b_cb));

  logic matrix_clk;

  mg_clock_gate u_gate_matrix (.clk(clk), .enable(advance & in_valid), .test_enable(scan_en), .gated_clk(matrix_clk));

  always_ff @(posedge matrix_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_y <= '0;
      out_r <= '0;
      out_g <= '0;
      out_b <= '0;
    end else begin
      out_y <= in_y;
      out_r <= saturate(sum_r);
      out_g <= saturate(sum_g);
      out_b <= saturate(sum_b);
    end
  end

  // SIDEBAND
  // Clocked only when an advance would change a bit.
  logic [4:0] sideband;
  logic [4:0] sideband_next;
  logic       sideband_clk;

  assign sideband = {out_valid, out_first, out_last, out_fstart, out_field};
  assign sideband_next = {in_valid, in_first, in_last, in_fstart, in_field};

  mg_clock_gate u_gate_sideband (
    .clk        (clk),
    .enable     (advance & (sideband_next != sideband)),
    .test_enable(scan_en),
    .gated_clk  (sideband_clk)
  );

  always_ff @(posedge sideband_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_fstart <= 1'b0;
      out_field <= 1'b0;
    end else begin
      {out_valid, out_first, out_last, out_fstart, out_field} <= sideband_next;
    end
  end

  assign busy = out_valid;

endmodule
