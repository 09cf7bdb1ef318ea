`timescale 1ns/1ps
module survivor_compare_tb;
  string test;

  // The shared tasks wait on the handshakes of the RTL, instance 0.
  wire vin_y_ready = g_design[0].vin_y_ready;
  wire vin_c_ready = g_design[0].vin_c_ready;
  wire ahb_hreadyout = g_design[0].ahb_hreadyout;

  `include "block_bench.svh"

  // DESIGN AND MUTANT
  // Instance 0 is the RTL, instance 1 its mutated copy, on the same inputs.
  logic [131:0] outputs [2];
  logic [31:0] read_data [2];
  logic [19:0] video [2];
  logic video_valid [2];

  for (genvar d = 0; d < 2; d++) begin : g_design
    `include "block_outputs.svh"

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

  // COMPARISON
  // Outputs are compared at the falling edge of both clocks, so a register
  // read that differs for a single clk_fab cycle is still seen.
  int differences;
  int valid_differences;  // with vout_valid high in either copy
  int valid_pixels;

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

  `include "snapshot_clear.svh"
  `include "gate_recheck_scan.svh"

  // TEST
  initial begin
    if (!$value$plusargs("test=%s", test)) $fatal(1, "no +test= given");
    leave_reset();
    start_block();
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
