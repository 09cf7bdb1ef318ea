// Drives one field of video through the netlist and then holds both streams idle, for the power windows.
`timescale 1ns/1ps

module power_tb;

  localparam int WIDTH = 1920;
  localparam int LINES = 10;
  localparam int PAIRS = WIDTH / 2;
  localparam int PIXELS = WIDTH * LINES;
  localparam int CHROMA_PAIRS = PAIRS * LINES / 2;
  localparam int ADDR_CONTROL = 12'h004;
  localparam int ADDR_STATUS = 12'h008;
  localparam int ADDR_LINES = 12'h014;

  // SCHEDULE
  // The windows are set in cycles of clk_pix. The luma field starts at
  // luma_start and, since it never stalls, its last pixel is accepted in
  // cycle luma_start + PIXELS - 1. The idle window opens in the next cycle.
  // A run records the activity of one window, from its opening edge to its
  // end, in the dump named by +vcd.
  int chroma_start;
  int luma_start;
  int work_start;
  int work_cycles;
  int idle_cycles;
  int idle_start;
  int idle_only;
  int seed;
  string window;
  string dump;

  initial begin
    if (!$value$plusargs("work_start=%d", work_start)) $fatal(1, "no +work_start");
    if (!$value$plusargs("work_cycles=%d", work_cycles)) $fatal(1, "no +work_cycles");
    if (!$value$plusargs("idle_cycles=%d", idle_cycles)) $fatal(1, "no +idle_cycles");
    if (!$value$plusargs("window=%s", window)) $fatal(1, "no +window");
    if (!$value$plusargs("vcd=%s", dump)) $fatal(1, "no +vcd");
    if (!$value$plusargs("idle_only=%d", idle_only)) idle_only = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    chroma_start = 200;
    luma_start = chroma_start + 2400;
    idle_start = luma_start + PIXELS;
    if (window != "work" && window != "idle") $fatal(1, "+window must be work or idle");
    if (work_start < luma_start + 2 * WIDTH || work_start + work_cycles > idle_start)
      $fatal(1, "the work window must lie inside the field after its second line");
  end

  // CLOCKS
  logic clk_pix = 1'b0;
  logic clk_fab = 1'b0;
  longint pix_cycle = -1;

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

  always @(posedge clk_pix) pix_cycle <= pix_cycle + 1;

  // DESIGN
  logic rst_pix_n = 1'b0;
  logic rst_fab_n = 1'b0;

  logic vin_y_valid = 1'b0;
  wire vin_y_ready;
  logic [9:0] vin_y_data = '0;
  logic vin_y_line_start = 1'b0;
  logic vin_y_field_start = 1'b0;

  logic vin_c_valid = 1'b0;
  wire vin_c_ready;
  logic [19:0] vin_c_data = '0;
  logic vin_c_line_start = 1'b0;
  logic vin_c_field_start = 1'b0;

  wire vout_valid;

  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;

  mugwort_gl dut (
    .clk_pix(clk_pix),
    .clk_fab(clk_fab),
    .rst_pix_n(rst_pix_n),
    .rst_fab_n(rst_fab_n),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(),
    .vin_y_valid(vin_y_valid),
    .vin_y_ready(vin_y_ready),
    .vin_y_data(vin_y_data),
    .vin_y_line_start(vin_y_line_start),
    .vin_y_field_start(vin_y_field_start),
    .vin_y_field(1'b0),
    .vin_c_valid(vin_c_valid),
    .vin_c_ready(vin_c_ready),
    .vin_c_data(vin_c_data),
    .vin_c_line_start(vin_c_line_start),
    .vin_c_field_start(vin_c_field_start),
    .vin_c_field(1'b0),
    .vout_valid(vout_valid),
    .vout_data(),
    .vout_line_start(),
    .vout_field_start(),
    .vout_field(),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(3'd2),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .bist_en(1'b0),
    .bist_select(5'd0),
    .bist_write(1'b0),
    .bist_read(1'b0),
    .bist_addr(9'd0),
    .bist_data_in(64'd0),
    .bist_mask(64'd0),
    .bist_data_out()
  );

  // PICTURE
  // A luma ramp and smooth chroma with noise, and saturated chroma patches
  // that drive the knee and the re-check.
  logic [9:0] luma [PIXELS];
  logic [9:0] cb [CHROMA_PAIRS];
  logic [9:0] cr [CHROMA_PAIRS];

  function automatic logic [9:0] code(input int value);
    return 10'(value < 4 ? 4 : value > 1019 ? 1019 : value);
  endfunction

  initial begin
    #1;
    void'($urandom(seed));
    for (int index = 0; index < PIXELS; index++) begin
      int x;
      int n;
      x = index % WIDTH;
      n = index / WIDTH;
      luma[index] = code(80 + x * 820 / WIDTH + 9 * n + int'($urandom() % 25) - 12);
    end
    for (int index = 0; index < CHROMA_PAIRS; index++) begin
      int i;
      i = index % PAIRS;
      cb[index] = code(430 + i * 160 / PAIRS + int'($urandom() % 13) - 6);
      cr[index] = code(580 - i * 140 / PAIRS + int'($urandom() % 13) - 6);
      if ((i / 16) % 4 == 1) begin
        cb[index] = (i / 64) % 2 ? 10'd60 : 10'd960;
        cr[index] = (i / 128) % 2 ? 10'd980 : 10'd40;
      end
    end
  end

  // RESET AND SET-UP
  // Both resets are held for 32 pixel cycles. LINES is set to a short field
  // and committed on the stopped channel, which takes it at once.
  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge clk_fab);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr = address;
    @(negedge clk_fab);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    @(negedge clk_fab);
    if (ahb_hresp !== 1'b0) $fatal(1, "AHB write to 0x%03h refused", address);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge clk_fab);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_haddr = address;
    @(negedge clk_fab);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    data = ahb_hrdata;
    @(negedge clk_fab);
  endtask

  initial begin
    logic [31:0] status;
    logic [31:0] lines;
    repeat (32) @(posedge clk_pix);
    @(negedge clk_fab);
    rst_fab_n = 1'b1;
    @(negedge clk_pix);
    rst_pix_n = 1'b1;
    repeat (4) @(negedge clk_fab);
    ahb_write(ADDR_LINES, LINES);
    ahb_write(ADDR_CONTROL, 32'd1);
    repeat (20) @(negedge clk_fab);
    ahb_read(ADDR_STATUS, status);
    if (status[0] !== 1'b0) $fatal(1, "the commit is still pending: STATUS 0x%08h", status);
    ahb_read(ADDR_LINES, lines);
    if (lines !== LINES) $fatal(1, "LINES reads 0x%08h", lines);
  end

  // STREAMS
  // Offers change on the falling edge. A transfer took place at the rising
  // edge before if the offer stood and ready was high at the falling edge
  // before that, since ready only changes on a rising edge.
  int luma_sent = 0;
  int chroma_sent = 0;
  logic luma_ready_seen = 1'b0;
  logic chroma_ready_seen = 1'b0;
  longint first_accept = -1;
  longint last_accept = -1;
  int stalls = 0;

  always @(negedge clk_pix) begin
    if (vin_y_valid && luma_ready_seen) begin
      if (first_accept < 0) first_accept = pix_cycle;
      last_accept = pix_cycle;
      luma_sent++;
    end else if (vin_y_valid) begin
      stalls++;
    end
    if (vin_c_valid && chroma_ready_seen) chroma_sent++;

    vin_y_valid = idle_only == 0 && pix_cycle + 1 >= luma_start && luma_sent < PIXELS;
    vin_y_data = vin_y_valid ? luma[luma_sent] : 10'd0;
    vin_y_line_start = vin_y_valid && luma_sent % WIDTH == 0;
    vin_y_field_start = vin_y_valid && luma_sent == 0;

    vin_c_valid = idle_only == 0 && pix_cycle + 1 >= chroma_start && chroma_sent < CHROMA_PAIRS;
    vin_c_data = vin_c_valid ? {cr[chroma_sent], cb[chroma_sent]} : 20'd0;
    vin_c_line_start = vin_c_valid && chroma_sent % PAIRS == 0;
    vin_c_field_start = vin_c_valid && chroma_sent == 0;

    luma_ready_seen = vin_y_ready;
    chroma_ready_seen = vin_c_ready;
  end

  int pixels_out = 0;

  always @(posedge clk_pix) begin
    if (rst_pix_n && vout_valid === 1'b1) pixels_out++;
    if (rst_pix_n && pix_cycle > 64 && vout_valid !== 1'b0 && vout_valid !== 1'b1) $fatal(1, "vout_valid unknown in cycle %0d", pix_cycle);
  end

  // WINDOWS
  task automatic record();
    $dumpfile(dump);
    $dumpvars(0, dut);
  endtask

  initial begin
    wait (pix_cycle == work_start);
    if (window == "work") record();
    $display("POWER window work from cycle %0d for %0d cycles", work_start, work_cycles);
    wait (pix_cycle == work_start + work_cycles);
    if (idle_only == 0 && (first_accept != luma_start || stalls != 0))
      $fatal(1, "the luma field started in cycle %0d with %0d stalls, not in cycle %0d without", first_accept, stalls, luma_start);
    if (window == "work") begin
      $display("POWER window work done, %0d pixels in, %0d out", luma_sent, pixels_out);
      $finish;
    end

    wait (pix_cycle == idle_start);
    record();
    if (idle_only == 0 && (last_accept != idle_start - 1 || luma_sent != PIXELS))
      $fatal(1, "the last of %0d pixels was accepted in cycle %0d, not in cycle %0d", luma_sent, last_accept, idle_start - 1);
    $display("POWER window idle from cycle %0d for %0d cycles", idle_start, idle_cycles);
    wait (pix_cycle == idle_start + idle_cycles);
    if (vin_y_valid || vin_c_valid) $fatal(1, "a stream was not idle through the window");
    if (idle_only == 0 && pixels_out != PIXELS) $fatal(1, "%0d of %0d pixels left the block", pixels_out, PIXELS);
    $display("POWER window idle done, %0d pixels in, %0d out", luma_sent, pixels_out);
    $finish;
  end

endmodule
