// Vertical chroma interpolator: four line taps per phase, one chroma component per pixel.
module mg_vinterp #(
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
  input  logic [1:0]         in_phase,
  input  logic [3:0][9:0]    in_taps,

  output logic               next_valid,   // stage A valid, one advance ahead of out_valid
  output logic               out_valid,
  output logic               out_first,
  output logic               out_last,
  output logic               out_fstart,
  output logic               out_field,
  output logic               out_odd,
  output logic [9:0]         out_y,
  output logic [11:0]        out_c,
  output logic               busy
);

  localparam mg_pkg::coeff_set_t RESET_SET = mg_pkg::coeff_reset(DECIM_TAPS);

  function automatic logic signed [11:0] tap_product(input logic signed [9:0] sample, input logic signed [13:0] coeff);
    logic signed [23:0] product;
    product = sample * coeff + 24'sd2048;
    return product[23:12];
  endfunction

  function automatic logic signed [11:0] saturate(input logic signed [13:0] value);
    if (value > 14'sd2047) begin
      return 12'sd2047;
    end else if (value < -14'sd2048) begin
      return -12'sd2048;
    end else begin
      return value[11:0];
    end
  endfunction

  // ACTIVE COEFFICIENTS
  logic                  load_clk;
  logic [3:0][3:0][13:0] coeff_q;          // [phase][tap]

  mg_clock_gate u_gate_load (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(load_clk)
  );

  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n) begin
      coeff_q <= RESET_SET.vinterp;
    end else begin
      coeff_q <= staged.vinterp;
    end
  end

  // STAGE A: TAP PRODUCTS
  // The phase and the coefficients hold for a whole line, so every tap can
  // select its coefficient in front of its own product. The four products
  // run side by side and stage B is left with the sum and the saturation.
  logic                     stage_a_clk;
  logic                     stage_a_valid_q;
  logic signed [11:0]       stage_a_product_q [4];
  logic [9:0]               stage_a_y_q;
  logic                     stage_a_first_q;
  logic                     stage_a_last_q;
  logic                     stage_a_fstart_q;
  logic                     stage_a_field_q;
  logic                     stage_a_odd_q;
  logic signed [11:0]       stage_a_product [4];

  for (genvar tap = 0; tap < 4; tap++) begin : g_tap
    assign stage_a_product[tap] = tap_product($signed(in_taps[tap]), $signed(coeff_q[in_phase][tap]));
  end

  mg_clock_gate u_gate_stage_a (
    .clk(clk),
    .enable(advance & in_valid),
    .test_enable(scan_en),
    .gated_clk(stage_a_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_a_valid_q <= 1'b0;
    end else if (advance) begin
      stage_a_valid_q <= in_valid;
    end
  end

  always_ff @(posedge stage_a_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int tap = 0; tap < 4; tap++) begin
        stage_a_product_q[tap] <= '0;
      end
      stage_a_y_q <= '0;
      stage_a_first_q <= 1'b0;
      stage_a_last_q <= 1'b0;
      stage_a_fstart_q <= 1'b0;
      stage_a_field_q <= 1'b0;
      stage_a_odd_q <= 1'b0;
    end else begin
      for (int tap = 0; tap < 4; tap++) begin
        stage_a_product_q[tap] <= stage_a_product[tap];
      end
      stage_a_y_q <= in_y;
      stage_a_first_q <= in_first;
      stage_a_last_q <= in_last;
      stage_a_fstart_q <= in_fstart;
      stage_a_field_q <= in_field;
      stage_a_odd_q <= in_odd;
    end
  end

  // STAGE B: SUM AND SATURATION
  logic               out_clk;
  logic signed [13:0] stage_b_sum;

  assign stage_b_sum = 14'(stage_a_product_q[0]) + 14'(stage_a_product_q[1])
                     + 14'(stage_a_product_q[2]) + 14'(stage_a_product_q[3]);

  mg_clock_gate u_gate_out (
    .clk(clk),
    .enable(advance & stage_a_valid_q),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= stage_a_valid_q;
    end
  end

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_c <= '0;
      out_y <= '0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_fstart <= 1'b0;
      out_field <= 1'b0;
      out_odd <= 1'b0;
    end else begin
      out_c <= saturate(stage_b_sum);
      out_y <= stage_a_y_q;
      out_first <= stage_a_first_q;
      out_last <= stage_a_last_q;
      out_fstart <= stage_a_fstart_q;
      out_field <= stage_a_field_q;
      out_odd <= stage_a_odd_q;
    end
  end

  assign next_valid = stage_a_valid_q;
  assign busy = stage_a_valid_q | out_valid;

endmodule
