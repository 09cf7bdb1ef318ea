// Applies both resets for their minimum lengths to a netlist that starts unknown and checks the control outputs.
`timescale 1ns/1ps

module reset_x_tb;

  localparam int PIX_RESET_CYCLES = 16;
  localparam int FAB_RESET_CYCLES = 8;
  localparam int WATCH_CYCLES = 64;
  localparam int OUTPUTS = 8;

  // CLOCKS
  logic clk_pix = 1'b0;
  logic clk_fab = 1'b0;

  initial begin
    #1ns;
    forever begin
      clk_pix = 1'b1;
      #4.166ns;
      clk_pix = 1'b0;
      #4.167ns;
    end
  end

  initial begin
    #3.1ns;
    forever begin
      clk_fab = 1'b1;
      #8.333ns;
      clk_fab = 1'b0;
      #8.334ns;
    end
  end

  // DESIGN
  // Every input but the resets holds an idle value from the start. The
  // resets are high at first, so that the netlist starts from all X.
  logic rst_pix_n = 1'b1;
  logic rst_fab_n = 1'b1;
  wire [OUTPUTS-1:0] control;

  mugwort_gl dut (
    .clk_pix(clk_pix),
    .clk_fab(clk_fab),
    .rst_pix_n(rst_pix_n),
    .rst_fab_n(rst_fab_n),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(),
    .vin_y_valid(1'b0),
    .vin_y_ready(control[0]),
    .vin_y_data(10'd0),
    .vin_y_line_start(1'b0),
    .vin_y_field_start(1'b0),
    .vin_y_field(1'b0),
    .vin_c_valid(1'b0),
    .vin_c_ready(control[1]),
    .vin_c_data(20'd0),
    .vin_c_line_start(1'b0),
    .vin_c_field_start(1'b0),
    .vin_c_field(1'b0),
    .vout_valid(control[2]),
    .vout_data(),
    .vout_line_start(control[3]),
    .vout_field_start(control[4]),
    .vout_field(control[5]),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(control[6]),
    .ahb_hrdata(),
    .ahb_hresp(control[7]),
    .bist_en(1'b0),
    .bist_select(5'd0),
    .bist_write(1'b0),
    .bist_read(1'b0),
    .bist_addr(9'd0),
    .bist_data_in(64'd0),
    .bist_mask(64'd0),
    .bist_data_out()
  );

  string names [OUTPUTS] = '{"vin_y_ready", "vin_c_ready", "vout_valid", "vout_line_start",
                             "vout_field_start", "vout_field", "ahb_hreadyout", "ahb_hresp"};

  // RESETS
  // Both are asserted together between clock edges. rst_fab_n is released
  // on its clock edge, as AMBA asks of HRESETn, and rst_pix_n between edges.
  logic pix_done = 1'b0;
  logic fab_done = 1'b0;

  initial begin
    repeat (4) @(posedge clk_pix);
    #2ns;
    $display("RESET before the resets: %0d of %0d control outputs unknown", $countbits(control, 1'bx, 1'bz), OUTPUTS);
    rst_pix_n = 1'b0;
    rst_fab_n = 1'b0;
    fork
      begin
        repeat (PIX_RESET_CYCLES) @(posedge clk_pix);
        #2ns;
        rst_pix_n = 1'b1;
        pix_done = 1'b1;
      end
      begin
        repeat (FAB_RESET_CYCLES) @(posedge clk_fab);
        rst_fab_n = 1'b1;
        fab_done = 1'b1;
      end
    join
  end

  // WATCH
  // Each output is sampled at every falling edge of clk_pix from the end
  // of both resets on.
  int unknown [OUTPUTS];
  logic [OUTPUTS-1:0] first_value;

  initial begin
    int failures;
    wait (pix_done && fab_done);
    @(negedge clk_pix);
    first_value = control;
    for (int cycle = 0; cycle < WATCH_CYCLES; cycle++) begin
      for (int k = 0; k < OUTPUTS; k++) begin
        if (control[k] !== 1'b0 && control[k] !== 1'b1) unknown[k]++;
      end
      @(negedge clk_pix);
    end
    failures = 0;
    for (int k = 0; k < OUTPUTS; k++) begin
      if (unknown[k] == 0) begin
        $display("RESET %s %b known PASS", names[k], first_value[k]);
      end else begin
        failures++;
        $display("RESET %s %b unknown in %0d of %0d cycles FAIL", names[k], first_value[k], unknown[k], WATCH_CYCLES);
      end
    end
    if (failures != 0) $error("%0d control outputs unknown after reset", failures);
    $finish;
  end

endmodule
