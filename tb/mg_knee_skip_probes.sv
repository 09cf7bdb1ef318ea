// Checker bound into the knee that holds its skip gates to the model's decision.
module mg_knee_skip_probe (
  input wire        clk,
  input wire        rst_n,
  input wire        advance,
  input wire        in_valid,
  input wire [11:0] in_y,
  input wire [11:0] in_r,
  input wire [11:0] in_g,
  input wire [11:0] in_b,
  input wire [9:0]  gamut_high,
  input wire [9:0]  gamut_low,
  input wire [6:1]  stage_valid,
  input wire [2:0]  operand_enable,
  input wire [2:0]  reciprocal_enable
);

  import mg_model_pkg::*;

  bit         enabled = 1'b0;
  logic [2:0] decided;             // decision for the pixel in stage 1
  longint     components = 0;
  longint     skipped = 0;
  longint     pixels = 0;
  longint     whole_pixels = 0;    // all three components skipped

  initial begin
    enabled = $test$plusargs("knee_skip_probes");
    if (enabled) $display("knee skip probes: skip gates checked in %m");
  end

  function automatic logic [2:0] model_decision();
    mg_pkg::coeff_set_t set;
    int samples [3];
    int y;
    logic [2:0] skip;
    set = mg_pkg::coeff_reset(11);
    set.gamut_high = gamut_high;
    set.gamut_low = gamut_low;
    y = int'($signed(in_y));
    samples[0] = int'($signed(in_r));
    samples[1] = int'($signed(in_g));
    samples[2] = int'($signed(in_b));
    for (int c = 0; c < 3; c++) begin
      int difference;
      difference = sat(samples[c] - y);
      skip[c] = headroom(y, difference, set) >= 2 * magnitude(difference);
    end
    return skip;
  endfunction

  // GATE ENABLES
  // Both gates must be closed whenever their stage takes no pixel. The reset
  // comes from a synchronizer and is unknown until its first edges.
  always @(posedge clk or negedge rst_n) begin
    if (rst_n !== 1'b1) begin
      decided <= '0;
    end else if (enabled) begin
      logic [2:0] skip;
      if (advance && in_valid) begin
        skip = model_decision();
        if (operand_enable !== ~skip)
          $error("knee skip probe: operand gates %b for y %0d, R %0d, G %0d, B %0d, limits %0d and %0d, where the model skips %b",
                 operand_enable, $signed(in_y), $signed(in_r), $signed(in_g), $signed(in_b), gamut_low, gamut_high, skip);
        components += 3;
        skipped += $countones(skip);
        pixels++;
        if (skip == 3'b111) whole_pixels++;
        decided <= skip;
      end else if (operand_enable !== 3'b000) begin
        $error("knee skip probe: operand gates %b open without an advancing pixel", operand_enable);
      end

      if (advance && stage_valid[1]) begin
        if (reciprocal_enable !== ~decided)
          $error("knee skip probe: reciprocal gates %b where the model skips %b", reciprocal_enable, decided);
      end else if (reciprocal_enable !== 3'b000) begin
        $error("knee skip probe: reciprocal gates %b open without an advancing pixel", reciprocal_enable);
      end
    end
  end

  final if (enabled)
    $display("knee skip probes: %0d of %0d components skipped, %0d of %0d pixels skipped in all three", skipped, components,
             whole_pixels, pixels);

endmodule

bind mg_knee mg_knee_skip_probe u_skip_probe (.*);
