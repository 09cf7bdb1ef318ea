`timescale 1ns/1ps
module snapshot_reset_tb;
  int reset_after = 43;  // clk_pix cycles after the last luma pixel of field 3
  real reset_offset = 1.0;  // ns after the clk_pix edge

  `include "block_outputs.svh"
  `include "block_bench.svh"

  mugwort_gl dut (.*);

  localparam logic [11:0] KNEE_COUNT = 12'h100;
  localparam logic [11:0] RECHECK_COUNT = 12'h104;
  localparam logic [11:0] FIELD_COUNT = 12'h108;
  localparam logic [11:0] CLIP_COUNT = 12'h10C;
  localparam int LUMA_GAIN = 6144;  // 1.5, so that the output clips

  always @(posedge clk_pix) pix_cycles++;

  // SINGLE AHB READ
  task automatic register_read(input logic [11:0] address, output logic [31:0] data);
    address_phase(address, 0);
    @(negedge clk_fab);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) $fatal(1, "read of %h not served", address);
    data = ahb_hrdata;
  endtask

  task automatic wait_field_count(input int count);
    logic [31:0] value;

    for (int attempt = 0; attempt < 200; attempt++) begin
      register_read(FIELD_COUNT, value);
      if (value == count) return;
    end
    $fatal(1, "FIELD_COUNT still %0d, not %0d", value, count);
  endtask

  // BACK-TO-BACK READS
  // FIELD_COUNT takes every other transfer, so a wrong field count held for
  // two clk_fab cycles is always read.
  logic [11:0] read_order [6] = '{FIELD_COUNT, KNEE_COUNT, FIELD_COUNT, RECHECK_COUNT, FIELD_COUNT, CLIP_COUNT};
  logic [31:0] expected [logic [11:0]];
  bit reading;
  int reads;
  int bad_reads;
  int delivered;  // reads of FIELD_COUNT 3
  string first_bad = "none";
  logic [11:0] data_address;
  bit data_phase;

  function automatic string register_label(input logic [11:0] address);
    case (address)
      KNEE_COUNT: return "KNEE_COUNT";
      RECHECK_COUNT: return "RECHECK_COUNT";
      FIELD_COUNT: return "FIELD_COUNT";
      default: return "CLIP_COUNT";
    endcase
  endfunction

  function automatic bit allowed(input logic [11:0] address, input logic [31:0] value);
    if (address == FIELD_COUNT) return value === 32'd0 || value === 32'd2 || value === 32'd3;
    return value === 32'd0 || value === expected[address];
  endfunction

  task automatic read_continuously();
    int step = 0;

    reading = 1;
    data_phase = 0;
    while (reading) begin
      @(posedge clk_fab) #1;
      data_address = ahb_haddr;
      data_phase = ahb_hsel && ahb_htrans == 2'b10;
      ahb_hsel = 1;
      ahb_htrans = 2'b10;
      ahb_hwrite = 0;
      ahb_haddr = read_order[step % 6];
      step++;
    end
    @(posedge clk_fab) #1;
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    data_address = ahb_haddr;
    @(posedge clk_fab) #1;
    data_phase = 0;
  endtask

  always @(negedge clk_fab) begin
    if (data_phase) begin
      reads++;
      if (data_address == FIELD_COUNT && ahb_hrdata === 32'd3) delivered++;
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || !allowed(data_address, ahb_hrdata)) begin
        bad_reads++;
        if (bad_reads == 1)
          first_bad = $sformatf("%s=%0d at %0.3f ns, rst_pix_n %b", register_label(data_address), ahb_hrdata,
                                $realtime, rst_pix_n);
        if (bad_reads <= 5)
          $display("%t: %s read %0d (hreadyout %b, hresp %b), allowed 0 or %0s, rst_pix_n %b", $realtime,
                   register_label(data_address), ahb_hrdata, ahb_hreadyout, ahb_hresp,
                   data_address == FIELD_COUNT ? "2 or 3" : $sformatf("%0d", expected[data_address]), rst_pix_n);
      end
    end
  end

  // TEST
  initial begin
    logic [31:0] value;

    void'($value$plusargs("reset_after=%d", reset_after));
    void'($value$plusargs("reset_offset=%f", reset_offset));
    leave_reset();
    register_write(12'h018, LUMA_GAIN);
    start_block();

    // Fields 2 and 3 carry the same codes, so they give the same counts.
    send_field(1);
    wait_field_count(1);
    send_field(2);
    wait_field_count(2);
    foreach (read_order[k]) begin
      register_read(read_order[k], value);
      expected[read_order[k]] = value;
    end
    if (expected[FIELD_COUNT] != 2) $fatal(1, "FIELD_COUNT changed to %0d", expected[FIELD_COUNT]);
    foreach (expected[address])
      if (address != FIELD_COUNT && expected[address] == 0)
        $fatal(1, "%s of field 2 is 0, so the cleared value cannot be told apart", register_label(address));

    fork
      read_continuously();
    join_none
    send_field(2);
    wait (pix_cycles == last_luma_cycle + reset_after);
    @(posedge clk_pix) #(reset_offset);
    rst_pix_n = 0;
    repeat (20) @(posedge clk_pix);
    #1 rst_pix_n = 1;
    repeat (40) @(posedge clk_fab);
    reading = 0;
    repeat (3) @(posedge clk_fab);

    $display("RESULT pix %0.3f fab %0.3f phase %0.3f reset_after %0d offset %0.2f knee %0d recheck %0d clip %0d reads %0d delivered %0d bad %0d first %s",
             pix_period, fab_period, fab_phase, reset_after, reset_offset, expected[KNEE_COUNT],
             expected[RECHECK_COUNT], expected[CLIP_COUNT], reads, delivered, bad_reads, first_bad);
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "the run did not end within 1 ms");
  end
endmodule
