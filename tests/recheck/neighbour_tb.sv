// Re-check against release 4.1's re-check on a skipped neighbour and on random lines.
module recheck_neighbour_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #5 clk = ~clk;

  // STIMULUS
  logic               advance = 1'b0;
  logic               load = 1'b0;
  mg_pkg::coeff_set_t staged = mg_pkg::coeff_reset(15);
  logic               in_valid = 1'b0;
  logic               in_first = 1'b0;
  logic               in_last = 1'b0;
  logic               in_fstart = 1'b0;
  logic               in_field = 1'b0;
  logic [11:0]        in_y = '0;
  logic [11:0]        in_c = '0;

  // DESIGNS
  logic        out_valid [2];
  logic        out_first [2];
  logic        out_last [2];
  logic        out_fstart [2];
  logic        out_field [2];
  logic [11:0] out_y [2];
  logic [11:0] out_c [2];
  logic        corrected [2];
  logic        busy [2];

  mg_recheck u_new (
    .clk, .rst_n, .scan_en(1'b0), .advance, .load, .staged, .in_valid, .in_first, .in_last, .in_fstart, .in_field, .in_y, .in_c,
    .out_valid(out_valid[0]), .out_first(out_first[0]), .out_last(out_last[0]), .out_fstart(out_fstart[0]),
    .out_field(out_field[0]), .out_y(out_y[0]), .out_c(out_c[0]), .corrected(corrected[0]), .busy(busy[0])
  );

  mg_recheck_release u_release (
    .clk, .rst_n, .scan_en(1'b0), .advance, .load, .staged, .in_valid, .in_first, .in_last, .in_fstart, .in_field, .in_y, .in_c,
    .out_valid(out_valid[1]), .out_first(out_first[1]), .out_last(out_last[1]), .out_fstart(out_fstart[1]),
    .out_field(out_field[1]), .out_y(out_y[1]), .out_c(out_c[1]), .corrected(corrected[1]), .busy(busy[1])
  );

  // COMPARISON
  int mismatches = 0;
  int compared = 0;

  always @(negedge clk) begin
    if (rst_n) begin
      compared++;
      if ($isunknown({out_valid[0], out_y[0], out_c[0], corrected[0], busy[0]})) begin
        mismatches++;
        if (mismatches <= 10) $error("cycle %0d: unknown output of the new re-check", compared);
      end
      if ({out_valid[0], out_first[0], out_last[0], out_fstart[0], out_field[0], out_y[0], out_c[0], corrected[0], busy[0]} !==
          {out_valid[1], out_first[1], out_last[1], out_fstart[1], out_field[1], out_y[1], out_c[1], corrected[1], busy[1]}) begin
        mismatches++;
        if (mismatches <= 10) $error("cycle %0d: valid %b/%b y %0d/%0d c %0d/%0d corrected %b/%b", compared,
          out_valid[0], out_valid[1], $signed(out_y[0]), $signed(out_y[1]), $signed(out_c[0]), $signed(out_c[1]),
          corrected[0], corrected[1]);
      end
    end
  end

  // OUTPUT PIXELS
  int output_c [$];
  bit output_corrected [$];

  always @(posedge clk) begin
    if (rst_n && advance && out_valid[1]) begin
      output_c.push_back($signed(out_c[1]));
      output_corrected.push_back(corrected[1]);
    end
  end

  // SKIP FLAGS
  // Flags of the new re-check in the order its vector stage takes the pixels.
  logic [2:0] pixel_skip [$];

  always @(posedge clk) begin
    if (rst_n && advance && u_new.stage_valid[6]) pixel_skip.push_back(u_new.skip_next);
  end

  // LINES
  task automatic send_pixel(input int y, input int c, input bit first, input bit last);
    @(negedge clk);
    advance = 1'b1;
    in_valid = 1'b1;
    in_first = first;
    in_last = last;
    in_y = 12'(y);
    in_c = 12'(c);
  endtask

  task automatic send_gap(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      advance = 1'b1;
      in_valid = 1'b0;
      in_first = 1'b0;
      in_last = 1'b0;
    end
  endtask

  task automatic send_line(input int luma[], input int chroma[]);
    for (int k = 0; k < luma.size(); k++) send_pixel(luma[k], chroma[k], k == 0, k == luma.size() - 1);
    send_gap(8);
  endtask

  task automatic drain();
    send_gap(30);
  endtask

  // SKIPPED NEIGHBOUR
  // Pixel 2 is out of gamut above R. Pixels 3 to 5 skip every component, and
  // pair 2 (pixels 4 and 5) carries Cb 100, which must leave unscaled.
  int neighbour_luma [] = '{500, 500, 800, 400, 400, 400, 500, 500, 500, 500, 500, 500};
  int neighbour_chroma [] = '{0, 0, 0, 300, 100, 0, 0, 0, 0, 0, 0, 0};
  int failures = 0;

  task automatic check_neighbour();
    if (pixel_skip.size() < 6) begin
      failures++;
      $error("the vector stage took %0d pixels of the line", pixel_skip.size());
      return;
    end
    if (pixel_skip[2] == 3'b111) begin
      failures++;
      $error("pixel 2 skipped every component, so it is not out of gamut");
    end
    for (int k = 3; k <= 5; k++) begin
      if (pixel_skip[k] != 3'b111) begin
        failures++;
        $error("pixel %0d skipped components %b, not all three", k, pixel_skip[k]);
      end
    end
    if (output_c.size() < 6 || output_c[4] != 100 || output_c[3] >= 300 || !output_corrected[2]) begin
      failures++;
      $error("pair outputs Cr3 %0d Cb4 %0d, pixel 2 corrected %b", output_c[3], output_c[4], output_corrected[2]);
    end
    $display("NEIGHBOUR skip flags %b %b %b %b %b %b, Cr of pixel 3 %0d, Cb of pixel 4 %0d",
      pixel_skip[0], pixel_skip[1], pixel_skip[2], pixel_skip[3], pixel_skip[4], pixel_skip[5], output_c[3], output_c[4]);
  endtask

  // RANDOM LINES
  // Luma and chroma near the gamut limits, stalls, and a new coefficient set
  // before some lines.
  task automatic random_line(input int pixels);
    for (int k = 0; k < pixels; k++) begin
      while ($urandom_range(9) == 0) begin
        @(negedge clk);
        advance = 1'b0;
      end
      if ($urandom_range(7) == 0) send_gap(1);
      send_pixel($urandom_range(1300) - 200, $urandom_range(1400) - 700, k == 0, k == pixels - 1);
    end
    send_gap(8);
  endtask

  task automatic random_set();
    staged.gamut_low = 10'($urandom_range(200));
    staged.gamut_high = 10'(800 + $urandom_range(223));
    staged.k_r_cr = 14'(5000 + $urandom_range(3000));
    staged.k_g_cb = 14'(-$urandom_range(2000));
    staged.k_g_cr = 14'(-$urandom_range(3000));
    staged.k_b_cb = 14'(6000 + $urandom_range(3000));
    @(negedge clk);
    advance = 1'b0;
    load = 1'b1;
    @(negedge clk);
    load = 1'b0;
  endtask

  initial begin
    int seed;
    int luma [];
    int chroma [];
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    #1 rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    send_gap(4);

    send_line(neighbour_luma, neighbour_chroma);
    drain();
    check_neighbour();

    for (int line = 0; line < 40; line++) begin
      if (line % 8 == 0) random_set();
      random_line(2 * (2 + $urandom_range(20)));
    end
    drain();

    $display("NEIGHBOUR %0d cycles compared, %0d mismatches, %0d failures", compared, mismatches, failures);
    if (mismatches == 0 && failures == 0) $display("NEIGHBOUR PASS");
    else $error("NEIGHBOUR FAIL");
    $finish;
  end

endmodule
