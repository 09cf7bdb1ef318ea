// Skip test of the re-check's vector stage against the test on the values it registers.
module recheck_skip_proof (
  input logic signed [11:0] component,
  input logic signed [11:0] luma,
  input logic [9:0]         gamut_low,
  input logic [9:0]         gamut_high
);

  logic [11:0] magnitude;
  logic [10:0] headroom;
  logic        skip;

  mg_recheck_vector u_vector (.*);

  always_comb begin
    assert (skip == ({1'b0, headroom} >= magnitude));
  end

endmodule
