  // SNAPSHOT CLEAR
  // Two fields, then RECHECK_COUNT read in every clk_fab cycle while the
  // pixel reset falls reset_after cycles after the last luma pixel, at
  // reset_offset ns into the cycle.
  task automatic snapshot_clear();
    int reset_after = 43;
    real reset_offset = 1.0;

    void'($value$plusargs("reset_after=%d", reset_after));
    void'($value$plusargs("reset_offset=%f", reset_offset));
    send_field(1);
    repeat (80) @(posedge clk_pix);
    send_field(2);

    // Leave the read address phase asserted, so every clk_fab cycle is a read.
    @(posedge clk_fab) #1;
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 0;
    ahb_haddr = 12'h104;

    wait (pix_cycles == last_luma_cycle + reset_after);
    @(posedge clk_pix) #(reset_offset);
    rst_pix_n = 0;
    repeat (20) @(posedge clk_pix);
    #1 rst_pix_n = 1;
    repeat (40) @(posedge clk_fab);
    $write("RESULT pix %0.3f fab %0.3f phase %0.3f reset_after %0d offset %0.2f",
           pix_period, fab_period, fab_phase, reset_after, reset_offset);
    $display(" pixels %0d valid_differences %0d differences %0d", valid_pixels, valid_differences, differences);
  endtask
