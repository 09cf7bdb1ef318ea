// The knee's minimum and square stage of two RTL versions side by side.
module knee_minimum_miter (
  input  logic [13:0] ratio_r,
  input  logic [13:0] ratio_g,
  input  logic [13:0] ratio_b,
  input  logic [12:0] knee_start,
  input  logic [12:0] knee_span,
  output logic        differ
);

  logic [12:0] base_scale;
  logic [12:0] now_scale;
  logic [13:0] base_square;
  logic [13:0] now_square;

  knee_minimum_base u_base (
    .ratio('{ratio_r, ratio_g, ratio_b}), .knee_start, .knee_span, .scale_out(base_scale), .square_out(base_square)
  );

  knee_minimum_now u_now (
    .ratio('{ratio_r, ratio_g, ratio_b}), .knee_start, .knee_span, .scale_out(now_scale), .square_out(now_square)
  );

  assign differ = base_scale != now_scale || base_square != now_square;

endmodule
