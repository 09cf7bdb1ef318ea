`timescale 1ns/1ps
module survivor_compare_tb;
  real pix_period = 6.734;
  real fab_period = 16.667;
  real fab_phase = 0.0;
  string test;

  logic clk_pix = 0, clk_fab = 0, rst_pix_n = 0, rst_fab_n = 0;
  logic vin_y_valid = 0, vin_y_line_start = 0, vin_y_field_start = 0, vin_y_field = 0;
  logic [9:0] vin_y_data = 0;
  logic vin_c_valid = 0, vin_c_line_start = 0, vin_c_field_start = 0, vin_c_field = 0;
  logic [19:0] vin_c_data = 0;
  logic ahb_hsel = 0, ahb_hwrite = 0, ahb_hready = 1;
  logic [11:0] ahb_haddr = 0;
  logic [1:0] ahb_htrans = 0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = 0;
  logic bist_en = 0, bist_write = 0, bist_read = 0;
  logic [4:0] bist_select = 0;
  logic [8:0] bist_addr = 0;
  logic [63:0] bist_data_in = 0, bist_mask = 0;
  logic scan_en = 0, scan_mode = 0;
  logic [7:0] scan_in = 0;

  // DESIGN AND MUTANT
  // Instance 0 is the RTL, instance 1 its mutated copy, on the same inputs.
  logic [131:0] outputs [2];
  logic [31:0] read_data [2];
  logic [19:0] video [2];
  logic video_valid [2];

  for (genvar d = 0; d < 2; d++) begin : g_design
    logic vin_y_ready, vin_c_ready, vout_valid, vout_line_start, vout_field_start, vout_field;
    logic [19:0] vout_data;
    logic ahb_hreadyout, ahb_hresp;
    logic [31:0] ahb_hrdata;
    logic [63:0] bist_data_out;
    logic [7:0] scan_out;

    assign outputs[d] = {vin_y_ready, vin_c_ready, vout_valid, vout_data, vout_line_start, vout_field_start, vout_field,
                         ahb_hreadyout, ahb_hrdata, ahb_hresp, bist_data_out, scan_out};
    assign read_data[d] = ahb_hrdata;
    assign video[d] = vout_data;
    assign video_valid[d] = vout_valid;

    if (d == 0) begin : g_original
      mugwort_gl dut (.*);
    end else begin : g_mutant
      mugwort_gl_mutant dut (.*);
    end
  end

  // CLOCKS
  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("pix_period=%f", pix_period));
    void'($value$plusargs("fab_period=%f", fab_period));
    void'($value$plusargs("fab_phase=%f", fab_phase));
    fork
      forever #(pix_period / 2) clk_pix = ~clk_pix;
      begin
        #(fab_phase);
        forever #(fab_period / 2) clk_fab = ~clk_fab;
      end
    join_none
  end

  // COMPARISON
  // Outputs are compared at the falling edge of both clocks, so a register
  // read that differs for a single clk_fab cycle is still seen.
  int differences;
  int valid_differences;  // with vout_valid high in either copy
  int valid_pixels;
  longint pix_cycles;

  task automatic compare(input string clock);
    if (outputs[0] !== outputs[1]) begin
      differences++;
      if (video_valid[0] !== 1'b0 || video_valid[1] !== 1'b0) valid_differences++;
      if (differences <= 5)
        $display("%t (%s): outputs differ, ahb_hrdata %h against %h, vout_valid %b, vout_data %h against %h",
                 $realtime, clock, read_data[0], read_data[1], video_valid[0], video[0], video[1]);
    end
  endtask

  always @(negedge clk_pix) begin
    pix_cycles++;
    if (video_valid[0] === 1'b1) valid_pixels++;
    compare("clk_pix");
  end
  always @(negedge clk_fab) compare("clk_fab");

  // AHB
  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge clk_fab) #1;
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1;
    ahb_haddr = address;
    @(posedge clk_fab) #1;
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    while (g_design[0].ahb_hreadyout !== 1'b1) @(posedge clk_fab) #1;
  endtask

  // VIDEO
  int width = 16;
  int lines = 10;
  longint last_luma_cycle;

  // A field of random 4:2:0 codes within the legal ranges, drawn from its seed.
  task automatic send_field(input int seed);
    int luma_total = width * lines;
    int chroma_total = width / 2 * lines / 2;
    int luma_sent = 0;
    int chroma_sent = 0;

    void'($urandom(seed));
    while (luma_sent < luma_total || chroma_sent < chroma_total) begin
      vin_y_valid = luma_sent < luma_total;
      if (vin_y_valid) begin
        vin_y_data = 10'(64 + $urandom % 876);
        vin_y_line_start = luma_sent % width == 0;
        vin_y_field_start = luma_sent == 0;
      end
      vin_c_valid = chroma_sent < chroma_total;
      if (vin_c_valid) begin
        vin_c_data = {10'(64 + $urandom % 896), 10'(64 + $urandom % 896)};
        vin_c_line_start = chroma_sent % (width / 2) == 0;
        vin_c_field_start = chroma_sent == 0;
      end
      @(posedge clk_pix);
      if (vin_y_valid && g_design[0].vin_y_ready) begin
        luma_sent++;
        last_luma_cycle = pix_cycles;
      end
      if (vin_c_valid && g_design[0].vin_c_ready) chroma_sent++;
      #0.5;
    end
    vin_y_valid = 0;
    vin_c_valid = 0;
  endtask

  // RESET AND GEOMETRY
  task automatic start_up();
    repeat (20) @(posedge clk_pix);
    @(posedge clk_fab) #1;
    rst_fab_n = 1;
    #1 rst_pix_n = 1;
    repeat (10) @(posedge clk_pix);
    register_write(12'h010, width);
    register_write(12'h014, lines);
    register_write(12'h004, 1);
    repeat (20) @(posedge clk_fab);
  endtask

  `include "snapshot_clear.svh"
  `include "gate_recheck_scan.svh"

  // TEST
  initial begin
    if (!$value$plusargs("test=%s", test)) $fatal(1, "no +test= given");
    start_up();
    case (test)
      "snapshot_clear": snapshot_clear();
      "gate_recheck_scan": gate_recheck_scan();
      default: $fatal(1, "unknown test %s", test);
    endcase
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "the %s run did not end within 1 ms", test);
  end
endmodule
