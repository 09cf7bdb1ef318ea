// Checker bound into the re-check for the skip gates of its vector and reciprocal stages.
module mg_recheck_skip_probe (
  input wire               clk,
  input wire               rst_n,
  input wire               advance,
  input wire [12:5]        stage_valid,
  input wire signed [15:0] sum_r,
  input wire signed [15:0] sum_g,
  input wire signed [15:0] sum_b,
  input wire signed [11:0] luma,
  input wire [9:0]         gamut_low,
  input wire [9:0]         gamut_high,
  input wire [2:0]         vector_enable,
  input wire [2:0]         recip_enable
);

  bit enabled = 1'b0;
  bit [2:0] held_skip = '0;        // decision of the pixel in the vector registers
  longint pixels = 0;
  longint skipped = 0;
  longint recip_checked = 0;
  int errors = 0;

  initial begin
    enabled = $test$plusargs("recheck_skip_probes");
    if (enabled) $display("re-check skip probes: skip gates checked in %m");
  end

  function automatic bit [2:0] decision();
    mg_pkg::coeff_set_t set;
    int rgb [3];
    int difference;
    bit [2:0] skip;
    set = '0;
    set.gamut_low = gamut_low;
    set.gamut_high = gamut_high;
    rgb[0] = mg_model_pkg::sat(int'(sum_r));
    rgb[1] = mg_model_pkg::sat(int'(sum_g));
    rgb[2] = mg_model_pkg::sat(int'(sum_b));
    for (int c = 0; c < 3; c++) begin
      difference = mg_model_pkg::sat(rgb[c] - int'(luma));
      skip[c] = mg_model_pkg::headroom(int'(luma), difference, set) >= mg_model_pkg::magnitude(difference);
    end
    return skip;
  endfunction

  // VECTOR AND RECIPROCAL GATES
  // A gate opens for a valid pixel that advances, on a component that does not
  // skip. The reciprocal stage takes the decision of the pixel that the vector
  // stage loaded before.
  always @(posedge clk) if (enabled && rst_n) begin
    bit [2:0] skip;
    if (advance && stage_valid[7]) begin
      recip_checked++;
      if (recip_enable !== ~held_skip) begin
        errors++;
        $error("re-check skip probe: reciprocal gate enables %b where the model skips %b", recip_enable, held_skip);
      end
    end else if (recip_enable !== 3'b000) begin
      errors++;
      $error("re-check skip probe: reciprocal gate enables %b with no pixel advancing", recip_enable);
    end

    if (advance && stage_valid[6]) begin
      skip = decision();
      pixels++;
      for (int c = 0; c < 3; c++) skipped += skip[c];
      if (vector_enable !== ~skip) begin
        errors++;
        $error("re-check skip probe: vector gate enables %b where the model skips %b (R G B sums %0d %0d %0d, luma %0d)",
               vector_enable, skip, sum_r, sum_g, sum_b, luma);
      end
      held_skip = skip;
    end else if (vector_enable !== 3'b000) begin
      errors++;
      $error("re-check skip probe: vector gate enables %b with no pixel advancing", vector_enable);
    end
  end

  // COUNT
  // The bench judges its last line, and the unit clock stops with the last
  // pixel, so the count is printed from a timer once no pixel has come for
  // QUIET_NS. The bench ends later than that after its last pixel.
  localparam real QUIET_NS = 250.0;

  realtime last_pixel = 0.0;
  longint reported = 0;

  always @(posedge clk) if (enabled && advance && stage_valid[6]) last_pixel = $realtime;

  initial begin
    #1;
    if (enabled) forever begin
      #50;
      if (pixels != reported && $realtime - last_pixel > QUIET_NS) begin
        $display("re-check skip probes: %0d of %0d components skipped (%0.1f%%) in %0d pixels, %0d reciprocal loads, %0d mismatches",
                 skipped, 3 * pixels, 100.0 * skipped / (3 * pixels), pixels, recip_checked, errors);
        reported = pixels;
      end
    end
  end

  final if (enabled && pixels == 0) $error("re-check skip probe: no pixel reached the vector stage");

endmodule

bind mg_recheck mg_recheck_skip_probe u_skip_probe (
  .clk          (clk),
  .rst_n        (rst_n),
  .advance      (advance),
  .stage_valid  (stage_valid),
  .sum_r        (matrix_sum[0]),
  .sum_g        (matrix_sum[1]),
  .sum_b        (matrix_sum[2]),
  .luma         (matrix_y),
  .gamut_low    (gamut_low),
  .gamut_high   (gamut_high),
  .vector_enable({g_vector[2].u_gate_lane.enable, g_vector[1].u_gate_lane.enable, g_vector[0].u_gate_lane.enable}),
  .recip_enable ({g_recip[2].u_gate_lane.enable, g_recip[1].u_gate_lane.enable, g_recip[0].u_gate_lane.enable})
);
