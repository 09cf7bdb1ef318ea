// Proc amp: luma gain and offset per pixel, chroma gain and hue matrix per pair.
module mg_procamp #(
  parameter int DECIM_TAPS = 15
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               advance,
  input  logic               load,
  input  mg_pkg::coeff_set_t staged,

  input  logic               in_valid,
  input  logic               in_first,
  input  logic               in_last,
  input  logic               in_fstart,
  input  logic               in_field,
  input  logic               in_odd,
  input  logic [9:0]         in_y,
  input  logic [11:0]        in_c,        // Cb on even pixels, Cr on odd pixels

  output logic               out_valid,
  output logic               out_first,
  output logic               out_last,
  output logic               out_fstart,
  output logic               out_field,
  output logic               out_odd,
  output logic [11:0]        out_y,
  output logic [11:0]        out_cb,      // pair of the last odd pixel
  output logic [11:0]        out_cr,
  output logic               busy
);

  localparam mg_pkg::coeff_set_t RESET_SET = mg_pkg::coeff_reset(DECIM_TAPS);

  function automatic logic signed [13:0] round_product(input logic signed [11:0] sample, input logic signed [13:0] coeff);
    logic signed [25:0] product;
    product = sample * coeff + 26'sd2048;
    return product[25:12];
  endfunction

  function automatic logic signed [11:0] saturate(input logic signed [14:0] value);
    if (value > 15'sd2047) begin
      return 12'sd2047;
    end else if (value < -15'sd2048) begin
      return -12'sd2048;
    end else begin
      return value[11:0];
    end
  endfunction

  // ACTIVE COEFFICIENTS
  logic        load_clk;
  logic [13:0] luma_gain_q;
  logic [10:0] luma_offset_q;
  logic [13:0] chroma_m00_q;
  logic [13:0] chroma_m01_q;
  logic [13:0] chroma_m10_q;
  logic [13:0] chroma_m11_q;

  mg_clock_gate u_gate_load (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(load_clk)
  );

  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n) begin
      luma_gain_q <= RESET_SET.luma_gain;
      luma_offset_q <= RESET_SET.luma_offset;
      chroma_m00_q <= RESET_SET.chroma_m00;
      chroma_m01_q <= RESET_SET.chroma_m01;
      chroma_m10_q <= RESET_SET.chroma_m10;
      chroma_m11_q <= RESET_SET.chroma_m11;
    end else begin
      luma_gain_q <= staged.luma_gain;
      luma_offset_q <= staged.luma_offset;
      chroma_m00_q <= staged.chroma_m00;
      chroma_m01_q <= staged.chroma_m01;
      chroma_m10_q <= staged.chroma_m10;
      chroma_m11_q <= staged.chroma_m11;
    end
  end

  // LUMA
  logic signed [14:0] luma_sum;

  assign luma_sum = 15'(round_product($signed({2'b00, in_y}) - 12'sd64, $signed(luma_gain_q)))
                  + 15'sd64
                  + 15'($signed(luma_offset_q));

  // CHROMA
  // One pair of multipliers serves both components. Cb arrives first and
  // leaves its two products in the partial registers. Cr completes the pair.
  logic signed [13:0] cb_coeff;
  logic signed [13:0] cr_coeff;
  logic signed [13:0] cb_product;
  logic signed [13:0] cr_product;
  logic signed [13:0] cb_partial_q;
  logic signed [13:0] cr_partial_q;

  assign cb_coeff = in_odd ? $signed(chroma_m01_q) : $signed(chroma_m00_q);
  assign cr_coeff = in_odd ? $signed(chroma_m11_q) : $signed(chroma_m10_q);
  assign cb_product = round_product($signed(in_c), cb_coeff);
  assign cr_product = round_product($signed(in_c), cr_coeff);

  // REGISTERS
  logic out_clk;
  logic partial_clk;
  logic pair_clk;

  mg_clock_gate u_gate_out (
    .clk(clk),
    .enable(advance & in_valid),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  mg_clock_gate u_gate_partial (
    .clk(clk),
    .enable(advance & in_valid & ~in_odd),
    .test_enable(scan_en),
    .gated_clk(partial_clk)
  );

  mg_clock_gate u_gate_pair (
    .clk(clk),
    .enable(advance & in_valid & in_odd),
    .test_enable(scan_en),
    .gated_clk(pair_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_y <= '0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_fstart <= 1'b0;
      out_field <= 1'b0;
      out_odd <= 1'b0;
    end else begin
      out_y <= saturate(luma_sum);
      out_first <= in_first;
      out_last <= in_last;
      out_fstart <= in_fstart;
      out_field <= in_field;
      out_odd <= in_odd;
    end
  end

  always_ff @(posedge partial_clk or negedge rst_n) begin
    if (!rst_n) begin
      cb_partial_q <= '0;
      cr_partial_q <= '0;
    end else begin
      cb_partial_q <= cb_product;
      cr_partial_q <= cr_product;
    end
  end

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_cb <= '0;
      out_cr <= '0;
    end else begin
      out_cb <= saturate(15'(cb_partial_q) + 15'(cb_product));
      out_cr <= saturate(15'(cr_partial_q) + 15'(cr_product));
    end
  end

  assign busy = out_valid;

endmodule
