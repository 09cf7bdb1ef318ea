  // SCAN ENABLE AFTER AN IDLE GAP
  // One field, idle_cycles with both streams idle, then a burst of
  // scan_cycles clk_pix cycles with scan_en at scan_level, and 40 cycles more.
  task automatic gate_recheck_scan();
    int idle_cycles = 100;
    int scan_cycles = 8;
    bit scan_level = 1;

    void'($value$plusargs("idle=%d", idle_cycles));
    void'($value$plusargs("scan=%d", scan_cycles));
    void'($value$plusargs("scan_level=%b", scan_level));
    send_field(1);
    repeat (idle_cycles) @(posedge clk_pix);
    #1 scan_en = scan_level;
    repeat (scan_cycles) @(posedge clk_pix);
    #1 scan_en = 0;
    repeat (40) @(posedge clk_pix);
    $display("RESULT idle %0d scan %0d scan_level %0d pixels %0d valid_differences %0d differences %0d",
             idle_cycles, scan_cycles, scan_level, valid_pixels, valid_differences, differences);
  endtask
