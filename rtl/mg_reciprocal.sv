// Reciprocal of a magnitude by a 64-entry table with linear interpolation.
module mg_reciprocal (
  input  logic [11:0] magnitude,
  output logic [15:0] recip,
  output logic [3:0]  exponent
);

  // TABLE
  // Entries are round(2^21 / (64 + k)) for k = 0 to 64, built at elaboration.
  // The step table holds the difference to the next entry, so the interpolation
  // needs no subtraction of two table reads.
  function automatic logic [64:0][15:0] build_base();
    logic [64:0][15:0] entries;
    for (int k = 0; k <= 64; k++) begin
      entries[k] = 16'((4194304 / (64 + k) + 1) / 2);
    end
    return entries;
  endfunction

  function automatic logic [63:0][8:0] build_step();
    logic [64:0][15:0] entries;
    logic [63:0][8:0]  steps;
    entries = build_base();
    for (int k = 0; k < 64; k++) begin
      steps[k] = 9'(entries[k] - entries[k + 1]);
    end
    return steps;
  endfunction

  localparam logic [64:0][15:0] BASE = build_base();
  localparam logic [63:0][8:0]  STEP = build_step();

  // LEADING ONE
  always_comb begin
    exponent = 4'd0;
    for (int bit_index = 1; bit_index < 12; bit_index++) begin
      if (magnitude[bit_index]) begin
        exponent = 4'(bit_index);
      end
    end
  end

  // NORMALIZE
  logic [10:0] mantissa;
  logic [5:0]  index;
  logic [4:0]  fraction;

  assign mantissa = 11'(magnitude << (4'd11 - exponent));
  assign index = mantissa[10:5];
  assign fraction = mantissa[4:0];

  // INTERPOLATE
  logic [15:0] base;
  logic [8:0]  step;
  // rounded-off fraction
  // verilator lint_off UNUSEDSIGNAL
  logic [13:0] step_scaled;
  // verilator lint_on UNUSEDSIGNAL

  assign base = BASE[index];
  assign step = STEP[index];
  assign step_scaled = step * fraction + 14'd16;
  assign recip = base - 16'(step_scaled[13:5]);

endmodule
