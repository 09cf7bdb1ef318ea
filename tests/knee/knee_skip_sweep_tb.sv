// Exhaustive sweep of the knee's early skip test and of the ratio it stands for.
module knee_skip_sweep_tb;

  // Both the early test and the registered test see C and y only through
  // D = C - y, and the gamut limits only through the raw headroom, which is
  // GAMUT_HIGH - y for D >= 0 and y - GAMUT_LOW for D < 0. The sweep therefore
  // visits every pair of D and raw headroom that 12-bit samples and 10-bit
  // limits can reach, each once, with the luma that leaves D the widest range.
  localparam int SAMPLE_MIN = -2048;
  localparam int SAMPLE_MAX = 2047;
  localparam int LIMIT_MAX = 1023;
  localparam int SATURATED = 16382;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // DEVICE
  mg_pkg::coeff_set_t staged = mg_pkg::coeff_reset(11);
  logic               in_valid = 1'b0;
  logic [11:0]        in_y = '0;
  logic [11:0]        in_r = '0;
  logic [11:0]        in_g = '0;
  logic [11:0]        in_b = '0;
  logic [11:0]        out_r;
  logic [11:0]        out_g;
  logic [11:0]        out_b;
  logic               out_valid;
  logic               out_first;
  logic               out_last;
  logic               out_fstart;
  logic               out_field;
  logic               corrected;
  logic               busy;

  // The scan enable holds every clock gate open, so that the vector and
  // reciprocal registers load for skipped components too and can be checked.
  mg_knee u_knee (
    .clk, .rst_n, .scan_en(1'b1), .advance(1'b1), .load(1'b1), .staged,
    .in_valid, .in_first(1'b0), .in_last(1'b0), .in_fstart(1'b0), .in_field(1'b0),
    .in_y, .in_r, .in_g, .in_b,
    .out_valid, .out_first, .out_last, .out_fstart, .out_field, .out_r, .out_g, .out_b,
    .corrected, .busy
  );

  // CHECKS
  // +slack=N loosens the registered test to h >= 2a - N, which the ratio
  // check must reject for N = 1.
  int  slack = 0;
  bit  wanted [3];                 // registered test of the pixel now in stage 2
  int  excursion [3];
  int  checked = 0;
  int  skipped = 0;
  int  test_errors = 0;
  int  ratio_errors = 0;
  bit  seen [0:2048][0:2047];      // (a, h) registered

  initial void'($value$plusargs("slack=%d", slack));

  always @(negedge clk) if (rst_n) begin
    // stage 2: the unskipped ratio of a component that passes the test
    if (u_knee.stage_valid[2]) begin
      for (int c = 0; c < 3; c++) begin
        if (wanted[c] && excursion[c] != 0 && u_knee.ratio_shifted[c] < SATURATED) begin
          ratio_errors++;
          if (ratio_errors <= 5)
            $error("ratio below %0d for a = %0d, h = %0d: %0d", SATURATED, excursion[c], u_knee.recip_h[c],
                   u_knee.ratio_shifted[c]);
        end
      end
    end

    // stage 1: the early flag against the registered values
    for (int c = 0; c < 3; c++) begin
      wanted[c] = 1'b0;
      excursion[c] = 0;
    end
    if (u_knee.stage_valid[1]) begin
      for (int c = 0; c < 3; c++) begin
        int a;
        int h;
        a = u_knee.vector_a[c];
        h = u_knee.vector_h[c];
        seen[a][h] = 1'b1;
        wanted[c] = h >= 2 * a - slack;
        excursion[c] = a;
        checked++;
        if (u_knee.vector_skip[c]) skipped++;
        if (u_knee.vector_skip[c] !== (h >= 2 * a)) begin
          test_errors++;
          if (test_errors <= 5)
            $error("skip flag %b for a = %0d, h = %0d", u_knee.vector_skip[c], a, h);
        end
      end
    end
  end

  // STIMULUS
  int pending [$];                 // components of the current group

  task automatic send_group(input int y, input int gamut_high, input int gamut_low);
    staged.gamut_high = 10'(gamut_high);
    staged.gamut_low = 10'(gamut_low);
    in_valid = 1'b0;
    @(negedge clk);
    in_y = 12'(y);
    while (pending.size() > 0) begin
      in_r = 12'(pending.pop_front());
      in_g = pending.size() > 0 ? 12'(pending.pop_front()) : in_r;
      in_b = pending.size() > 0 ? 12'(pending.pop_front()) : in_r;
      in_valid = 1'b1;
      @(negedge clk);
    end
    in_valid = 1'b0;
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // D >= 0 against GAMUT_HIGH - y
    for (int raw = -SAMPLE_MAX; raw <= LIMIT_MAX - SAMPLE_MIN; raw++) begin
      int y;
      y = (-raw > SAMPLE_MIN) ? -raw : SAMPLE_MIN;
      for (int d = 0; d <= SAMPLE_MAX - y; d++) pending.push_back(y + d);
      send_group(y, y + raw, 0);
    end

    // D < 0 against y - GAMUT_LOW
    for (int raw = SAMPLE_MIN - LIMIT_MAX; raw <= SAMPLE_MAX; raw++) begin
      int y;
      y = (raw + LIMIT_MAX < SAMPLE_MAX) ? raw + LIMIT_MAX : SAMPLE_MAX;
      for (int d = -1; d >= SAMPLE_MIN - y; d--) pending.push_back(y + d);
      send_group(y, LIMIT_MAX, y - raw);
    end
    repeat (4) @(negedge clk);

    // COVERAGE
    for (int a = 0; a <= 2048; a++) begin
      for (int h = 0; h <= 2047; h++) begin
        if (!seen[a][h]) begin
          $error("pair a = %0d, h = %0d never registered", a, h);
          $finish;
        end
      end
    end

    $display("SWEEP %0d components checked, %0d skipped, every (a, h) with a 0 to 2048 and h 0 to 2047 registered",
             checked, skipped);
    if (test_errors > 0) $display("SWEEP FAIL early test differs from h >= 2a in %0d components", test_errors);
    if (ratio_errors > 0) $display("SWEEP FAIL ratio below %0d in %0d components with h >= 2a - %0d", SATURATED,
                                   ratio_errors, slack);
    if (test_errors == 0 && ratio_errors == 0) $display("SWEEP PASS");
    $finish;
  end

endmodule
