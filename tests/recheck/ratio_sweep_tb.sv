// Re-check ratio stage on every reachable excursion and headroom, with and without the skip flag.
module recheck_ratio_sweep_tb;

  localparam int A_MAX = 2048;
  localparam int H_MAX = 2047;
  localparam int SATURATED = 16382;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #5 clk = ~clk;

  mg_recheck u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .advance   (1'b1),
    .load      (1'b0),
    .staged    (mg_pkg::coeff_reset(15)),
    .in_valid  (1'b0),
    .in_first  (1'b0),
    .in_last   (1'b0),
    .in_fstart (1'b0),
    .in_field  (1'b0),
    .in_y      (12'd0),
    .in_c      (12'd0),
    .out_valid (),
    .out_first (),
    .out_last  (),
    .out_fstart(),
    .out_field (),
    .out_y     (),
    .out_c     (),
    .corrected (),
    .busy      ()
  );

  // STIMULUS
  // The vector registers and the skip flag are forced, so that the reciprocal
  // and ratio stages see one point per component in every cycle. Without skip,
  // the flag carries release 4.1's zero-excursion term.
  logic [11:0] drive_a [3];
  logic [10:0] drive_h [3];
  logic [2:0]  drive_skip;

  initial begin
    for (int c = 0; c < 3; c++) begin
      drive_a[c] = '0;
      drive_h[c] = '0;
    end
    drive_skip = '0;
  end

  initial begin
    force u_dut.stage_valid = '1;
    force u_dut.vector_skip = drive_skip;
    force u_dut.vector_a[0] = drive_a[0];
    force u_dut.vector_a[1] = drive_a[1];
    force u_dut.vector_a[2] = drive_a[2];
    force u_dut.vector_h[0] = drive_h[0];
    force u_dut.vector_h[1] = drive_h[1];
    force u_dut.vector_h[2] = drive_h[2];
  end

  // The gain of a pair is min(4096, (m + 1) >> 1) of the doubled minimum m.
  function automatic int gain_of(input int doubled);
    int rounded;
    rounded = (doubled + 1) >>> 1;
    return (rounded > 4096) ? 4096 : rounded;
  endfunction

  // CHECKS
  int point_a [$];
  int point_h [$];
  bit point_skip [$];
  int checked = 0;
  int covered = 0;
  int failures = 0;
  int least_covered = SATURATED;

  task automatic check_point(input int lane, input int a, input int h, input bit skip);
    int written;
    int scale;
    written = int'(u_dut.ratio_w[lane]);
    checked++;
    if (skip) begin
      if (written != SATURATED) begin
        failures++;
        if (failures <= 10) $error("skipped a=%0d h=%0d: ratio %0d, not %0d", a, h, written, SATURATED);
      end
      return;
    end
    scale = (written + 1) >>> 1;
    if (scale > mg_model_pkg::SCALE_MAX) scale = mg_model_pkg::SCALE_MAX;
    if (scale != mg_model_pkg::ratio(h, a)) begin
      failures++;
      if (failures <= 10) $error("a=%0d h=%0d: ratio %0d gives %0d, the model %0d", a, h, written, scale, mg_model_pkg::ratio(h, a));
    end
    if (h >= a) begin
      covered++;
      if (written < least_covered) least_covered = written;
      if (gain_of(written) != gain_of(SATURATED)) begin
        failures++;
        if (failures <= 10) $error("a=%0d h=%0d: ratio %0d gives gain %0d where 16382 gives 4096", a, h, written, gain_of(written));
      end
    end
  endtask

  // One point per lane and cycle. A point set before edge n is in recip_* after
  // it and in ratio_w after edge n + 1.
  task automatic sweep(input bit skip, input int a_step, input int h_step);
    int lane;
    lane = 0;
    for (int a = 0; a <= A_MAX; a += a_step) begin
      for (int h = 0; h <= H_MAX; h += h_step) begin
        drive_a[lane] = 12'(a);
        drive_h[lane] = 11'(h);
        drive_skip[lane] = skip | (a == 0);
        point_a.push_back(a);
        point_h.push_back(h);
        point_skip.push_back(skip);
        lane++;
        if (lane == 3) begin
          lane = 0;
          advance_points();
        end
      end
    end
    while (lane != 0) begin
      drive_a[lane] = '0;
      drive_h[lane] = '0;
      drive_skip[lane] = 1'b1;
      point_a.push_back(0);
      point_h.push_back(0);
      point_skip.push_back(1'b1);
      lane = (lane + 1) % 3;
    end
    advance_points();
    repeat (2) advance_points();
  endtask

  int in_flight [$];

  task automatic advance_points();
    @(posedge clk);
    in_flight.push_back(point_a.size());
    if (in_flight.size() == 2) begin
      int last;
      last = in_flight.pop_front();
      #1;
      for (int lane = 0; lane < 3; lane++) begin
        int index;
        index = last - 3 + lane;
        if (index >= 0 && index < point_a.size()) check_point(lane, point_a[index], point_h[index], point_skip[index]);
      end
    end
    @(negedge clk);
  endtask

  initial begin
    #1 rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    sweep(1'b0, 1, 1);
    sweep(1'b1, 7, 13);
    $display("RATIO SWEEP %0d points, %0d with h >= a, least ratio there %0d, %0d failures", checked, covered, least_covered, failures);
    if (failures == 0 && covered > 0) $display("RATIO SWEEP PASS");
    else $error("RATIO SWEEP FAIL");
    $finish;
  end

endmodule
