// Shifts a random pattern through every scan chain of the netlist and measures each chain's delay.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 40.0;

  // CHAIN TABLE
  int length [CHAINS];
  int inverted [CHAINS];
  int longest;
  int cycles;
  int seed;

  initial begin
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      string name;
      name = $sformatf("length_%0d=%%d", k);
      if (!$value$plusargs(name, length[k])) $fatal(1, "no +length_%0d", k);
      name = $sformatf("inverted_%0d=%%d", k);
      if (!$value$plusargs(name, inverted[k])) $fatal(1, "no +inverted_%0d", k);
      if (length[k] > longest) longest = length[k];
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    cycles = 2 * longest + 64;
  end

  // DESIGN
  logic clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  mugwort_gl dut (
    .clk_pix(clk),
    .clk_fab(clk),
    .rst_pix_n(1'b1),
    .rst_fab_n(1'b1),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .vin_y_valid(1'b0),
    .vin_y_ready(),
    .vin_y_data(10'd0),
    .vin_y_line_start(1'b0),
    .vin_y_field_start(1'b0),
    .vin_y_field(1'b0),
    .vin_c_valid(1'b0),
    .vin_c_ready(),
    .vin_c_data(20'd0),
    .vin_c_line_start(1'b0),
    .vin_c_field_start(1'b0),
    .vin_c_field(1'b0),
    .vout_valid(),
    .vout_data(),
    .vout_line_start(),
    .vout_field_start(),
    .vout_field(),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(),
    .ahb_hrdata(),
    .ahb_hresp(),
    .bist_en(1'b0),
    .bist_select(5'd0),
    .bist_write(1'b0),
    .bist_read(1'b0),
    .bist_addr(9'd0),
    .bist_data_in(64'd0),
    .bist_mask(64'd0),
    .bist_data_out()
  );

  // SHIFT
  // Inputs change on the falling edge and outputs are sampled just before
  // the rising edge, so the bit sampled before edge e entered at edge e - L.
  logic [7:0] sent [];
  logic [7:0] seen [];

  initial begin
    #1;
    void'($urandom(seed));
    sent = new[cycles];
    seen = new[cycles];
    @(negedge clk);
    for (int edge_index = 0; edge_index < cycles; edge_index++) begin
      sent[edge_index] = 8'($urandom());
      scan_in = sent[edge_index];
      #(PERIOD_NS / 2.0 - 1.0);
      seen[edge_index] = scan_out;
      @(negedge clk);
    end
    report();
    $finish;
  end

  // DELAY AND POLARITY
  function automatic int agreeing(int k, int delay, int flip);
    int count;
    count = 0;
    for (int e = delay; e < cycles; e++) begin
      if (seen[e][k] === (sent[e - delay][k] ^ flip[0])) count++;
    end
    return count;
  endfunction

  task automatic report();
    int failures;
    failures = 0;
    for (int k = 0; k < CHAINS; k++) begin
      int window;
      int found;
      int found_flip;
      window = cycles - length[k];
      found = -1;
      found_flip = 0;
      if (agreeing(k, length[k], inverted[k]) == window) begin
        found = length[k];
        found_flip = inverted[k];
      end else begin
        for (int delay = 1; delay < cycles - 32 && found < 0; delay++) begin
          for (int flip = 0; flip < 2; flip++) begin
            if (found < 0 && agreeing(k, delay, flip) == cycles - delay) begin
              found = delay;
              found_flip = flip;
            end
          end
        end
      end
      if (found == length[k] && found_flip == inverted[k]) begin
        $display("SCAN chain %0d length %0d inverted %0d seen %0d inverted %0d PASS", k, length[k], inverted[k], found, found_flip);
      end else begin
        failures++;
        $display("SCAN chain %0d length %0d inverted %0d seen %0d inverted %0d FAIL", k, length[k], inverted[k], found, found_flip);
      end
    end
    $display("SCAN cycles %0d failures %0d", cycles, failures);
    if (failures != 0) $error("scan shift failed on %0d chains", failures);
  endtask

endmodule
