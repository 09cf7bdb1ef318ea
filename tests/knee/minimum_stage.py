#!/usr/bin/env python3
import sys

source, name = sys.argv[1], sys.argv[2]
text = open(source).read()
start = text.find("  // STAGE 4 MINIMUM AND SQUARE")
end = text.find("  logic               square_clk;")
if start < 0 or end < start:
    sys.exit(f"{source}: no minimum and square stage found")

# Ratios above 16382 never reach the stage, so they are folded onto it.
print(f"""module {name} (
  input  logic [13:0] ratio [3],
  input  logic [12:0] knee_start,
  input  logic [12:0] knee_span,
  output logic [12:0] scale_out,
  output logic [13:0] square_out
);

  logic [13:0] ratio_w [3];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      ratio_w[c] = ratio[c] > 14'd16382 ? 14'd16382 : ratio[c];
    end
  end

{text[start:end]}  assign scale_out = scale;
  assign square_out = square[25:12];

endmodule""")
