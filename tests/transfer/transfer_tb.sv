// Measures the wait at each start of back-to-back fields, at a random phase of the two clocks.
`timescale 1ns/1ps

module transfer_tb;

  import mg_tb_pkg::*;

  // SETTINGS
  localparam int FAB_PERIOD_PS = 16667;
  localparam int READY_SLACK = 24;       // the locked bench's allowance past the latency
  localparam int WIDTH = 64;
  localparam int LINES = 10;
  localparam int FIELDS = 13;
  localparam int PAUSE_MAX = 7;
  localparam longint TIMEOUT_CYCLES = 40000;

  int seed = 1;
  int pix_period_ps;
  int fab_phase_ps;
  int pix_phase_ps;
  int wait_low;
  int wait_high;
  int margin_low;
  bit clocks_set = 1'b0;
  stimulus_source random;

  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) $fatal(1, "no +period_ns for clk_pix");
    if (!$value$plusargs("wait_min=%d", wait_low)) $fatal(1, "no +wait_min");
    if (!$value$plusargs("wait_max=%d", wait_high)) $fatal(1, "no +wait_max");
    if (!$value$plusargs("margin=%d", margin_low)) $fatal(1, "no +margin");
    void'($value$plusargs("seed=%d", seed));
    random = new(seed);
    pix_period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    fab_phase_ps = random.range(0, FAB_PERIOD_PS - 1);
    pix_phase_ps = random.range(0, pix_period_ps - 1);
    clocks_set = 1'b1;
  end

  // CLOCKS
  // Periods are whole picoseconds and split into two whole phases, so that
  // no half period is rounded and the ratio is exactly the one given.
  logic clk_pix = 1'b0;
  logic clk_fab = 1'b0;

  initial begin
    wait (clocks_set);
    #(pix_phase_ps / 1000.0);
    forever begin
      clk_pix = 1'b1;
      #((pix_period_ps / 2) / 1000.0);
      clk_pix = 1'b0;
      #((pix_period_ps - pix_period_ps / 2) / 1000.0);
    end
  end

  initial begin
    wait (clocks_set);
    #(fab_phase_ps / 1000.0);
    forever begin
      clk_fab = 1'b1;
      #((FAB_PERIOD_PS / 2) / 1000.0);
      clk_fab = 1'b0;
      #((FAB_PERIOD_PS - FAB_PERIOD_PS / 2) / 1000.0);
    end
  end

  // DESIGN
  logic rst_pix_n = 1'b0;
  logic rst_fab_n = 1'b0;

  logic vin_y_valid = 1'b0;
  wire vin_y_ready;
  logic [9:0] vin_y_data = '0;
  logic vin_y_line_start = 1'b0;
  logic vin_y_field_start = 1'b0;
  logic vin_y_field = 1'b0;

  logic vin_c_valid = 1'b0;
  wire vin_c_ready;
  logic [19:0] vin_c_data = '0;
  logic vin_c_line_start = 1'b0;
  logic vin_c_field_start = 1'b0;
  logic vin_c_field = 1'b0;

  wire vout_valid;
  wire [19:0] vout_data;
  wire vout_line_start;
  wire vout_field_start;
  wire vout_field;

  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;
  wire [63:0] bist_data_out;
  wire [7:0] scan_out;

  mugwort_gl dut (
    .clk_pix(clk_pix),
    .clk_fab(clk_fab),
    .rst_pix_n(rst_pix_n),
    .rst_fab_n(rst_fab_n),
    .vin_y_valid(vin_y_valid),
    .vin_y_ready(vin_y_ready),
    .vin_y_data(vin_y_data),
    .vin_y_line_start(vin_y_line_start),
    .vin_y_field_start(vin_y_field_start),
    .vin_y_field(vin_y_field),
    .vin_c_valid(vin_c_valid),
    .vin_c_ready(vin_c_ready),
    .vin_c_data(vin_c_data),
    .vin_c_line_start(vin_c_line_start),
    .vin_c_field_start(vin_c_field_start),
    .vin_c_field(vin_c_field),
    .vout_valid(vout_valid),
    .vout_data(vout_data),
    .vout_line_start(vout_line_start),
    .vout_field_start(vout_field_start),
    .vout_field(vout_field),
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
    .bist_data_out(bist_data_out),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // AHB MASTER
  // Driven and sampled at the falling edge of clk_fab, one transfer at a time.
  task automatic ahb_access(input bit write, input int address, input logic [31:0] data, output logic [31:0] read_data);
    @(negedge clk_fab);
    ahb_hsel = 1'b1;
    ahb_haddr = 12'(address);
    ahb_htrans = 2'b10;
    ahb_hwrite = write;

    @(negedge clk_fab);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    read_data = ahb_hrdata;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      $fatal(1, "%s of %s not answered OKAY", write ? "write" : "read", register_name(address));
  endtask

  task automatic reg_write(input int address, input logic [31:0] data);
    logic [31:0] unused;
    ahb_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input int address, output logic [31:0] data);
    ahb_access(1'b0, address, 32'd0, data);
  endtask

  task automatic wait_status_clear(input int bit_index);
    logic [31:0] status;
    for (int attempt = 0; attempt < 40; attempt++) begin
      reg_read(ADDR_STATUS, status);
      if (!status[bit_index]) return;
    end
    $fatal(1, "STATUS bit %0d still set after 40 reads", bit_index);
  endtask

  // STREAMS
  // Both streams offer their next item in every cycle, and chroma runs up
  // to a field ahead, so nothing but the block holds a field start back.
  longint cycle = 0;               // falling edges of clk_pix
  longint pix_edges = 0;           // rising edges of clk_pix
  bit streams_on = 1'b0;
  int luma_field = 0;
  int luma_line = 0;
  int luma_pixel = 0;
  int luma_pause = 0;
  bit pause_drawn = 1'b0;
  int chroma_field = 0;
  int chroma_line = 0;
  int chroma_pair = 0;
  longint outputs = 0;

  // A pause of random length before the middle line moves the end of each
  // field by whole cycles. Fields of one length sent back to back otherwise
  // lock their starts to clk_fab, and a run would see one phase only.
  function automatic void drive_luma();
    bit offer;
    offer = streams_on && luma_field < FIELDS;
    if (offer && luma_line == LINES / 2 && luma_pixel == 0 && !pause_drawn) begin
      pause_drawn = 1'b1;
      luma_pause = random.range(0, PAUSE_MAX);
    end
    if (offer && luma_pause > 0) begin
      luma_pause--;
      offer = 1'b0;
    end
    vin_y_valid = offer;
    vin_y_data = 10'(64 + (37 * luma_line + 5 * luma_pixel) % 876);
    vin_y_line_start = luma_pixel == 0;
    vin_y_field_start = luma_pixel == 0 && luma_line == 0;
    vin_y_field = luma_field[0];
    if (!offer || vin_y_ready !== 1'b1) return;

    if (luma_line == 0 && luma_pixel == 0 && luma_field > 0) field_started();
    luma_pixel++;
    if (luma_pixel == WIDTH) begin
      luma_pixel = 0;
      luma_line++;
    end
    if (luma_line == LINES) begin
      luma_line = 0;
      luma_field++;
      pause_drawn = 1'b0;
      field_ended();
    end
  endfunction

  function automatic void drive_chroma();
    bit offer;
    offer = streams_on && chroma_field < FIELDS;
    vin_c_valid = offer;
    vin_c_data = {10'(512 + 3 * chroma_pair), 10'(512 - 5 * chroma_line)};
    vin_c_line_start = chroma_pair == 0;
    vin_c_field_start = chroma_pair == 0 && chroma_line == 0;
    vin_c_field = chroma_field[0];
    if (!offer || vin_c_ready !== 1'b1) return;

    chroma_pair++;
    if (chroma_pair == WIDTH / 2) begin
      chroma_pair = 0;
      chroma_line++;
    end
    if (chroma_line == LINES / 2) begin
      chroma_line = 0;
      chroma_field++;
    end
  endfunction

  // FIELD-START WAIT
  // Cycles are counted between falling edges. A change made by a rising
  // edge is first seen at the falling edge after it, and a pixel offered
  // with ready high is taken at the rising edge after the one it was seen
  // at, so the parts below add up to the wait.
  int latency;
  int allowance;
  bit between_fields = 1'b0;
  longint last_pixel_cycle;
  longint request_cycle;           // count_req first seen high
  longint request_edge_ps;         // the rising edge that raised it
  longint release_cycle;           // count_req first seen low again
  longint ready_cycle;             // vin_y_ready first seen high
  int ready_low;
  int starts = 0;
  int failures = 0;
  int wait_min = 1 << 30;
  int wait_max = -1;
  int low_min = 1 << 30;
  int low_max = -1;
  int request_min = 1 << 30;
  int request_max = -1;
  int release_min = 1 << 30;
  int release_max = -1;

  function automatic void field_ended();
    between_fields = 1'b1;
    last_pixel_cycle = cycle;
    request_cycle = -1;
    release_cycle = -1;
    ready_cycle = -1;
    ready_low = 0;
  endfunction

  function automatic void watch_transfer();
    if (!between_fields) return;
    if (vin_y_ready !== 1'b1) ready_low++;
    if (dut.u_flow.count_req === 1'b1 && request_cycle < 0) begin
      request_cycle = cycle;
      request_edge_ps = pix_phase_ps + (pix_edges - 1) * pix_period_ps;
    end
    if (dut.u_flow.count_req === 1'b0 && request_cycle >= 0 && release_cycle < 0) release_cycle = cycle;
    if (vin_y_ready === 1'b1 && ready_cycle < 0) ready_cycle = cycle;
  endfunction

  // EDGE MODEL
  // The wait that the analysis gives for a request raised at a rising edge
  // of clk_pix: each synchronizer's first stage takes the first edge of its
  // own clock strictly after the change, and an edge that coincides with
  // the change still sees the old value.
  function automatic longint next_edge(input longint after_ps, input longint phase_ps, input longint period_ps);
    return phase_ps + ((after_ps - phase_ps) / period_ps + 1) * period_ps;
  endfunction

  function automatic int modelled_wait(input longint request_ps);
    longint request_seen;
    longint acknowledge_seen;
    longint release_seen;
    longint idle_seen;
    request_seen = next_edge(request_ps, fab_phase_ps, FAB_PERIOD_PS);
    acknowledge_seen = next_edge(request_seen + 2 * FAB_PERIOD_PS, pix_phase_ps, pix_period_ps);
    release_seen = next_edge(acknowledge_seen + 2 * pix_period_ps, fab_phase_ps, FAB_PERIOD_PS);
    idle_seen = next_edge(release_seen + 2 * FAB_PERIOD_PS, pix_phase_ps, pix_period_ps);
    return latency + int'((idle_seen - request_ps) / pix_period_ps) + 3;
  endfunction

  function automatic void field_started();
    int wait_cycles;
    int modelled;
    int drain;
    int request_cycles;
    int release_cycles;
    wait_cycles = int'(cycle - last_pixel_cycle);
    drain = int'(request_cycle - last_pixel_cycle) - 1;
    request_cycles = int'(release_cycle - request_cycle);
    release_cycles = int'(ready_cycle - release_cycle);
    modelled = modelled_wait(request_edge_ps);
    between_fields = 1'b0;
    starts++;

    if (request_cycle < 0 || release_cycle < 0 || drain + request_cycles + release_cycles + 1 != wait_cycles) begin
      failures++;
      $error("field %0d: the counter request was not seen to rise and fall before its start", luma_field);
    end
    if (drain != latency) begin
      failures++;
      $error("field %0d: the counter request rose %0d cycles after the last pixel, not after the drain of %0d",
             luma_field, drain, latency);
    end
    if (wait_cycles != modelled) begin
      failures++;
      $error("field %0d started %0d cycles after the last pixel, where the edge model gives %0d", luma_field,
             wait_cycles, modelled);
    end
    if (wait_cycles > wait_high || wait_cycles < wait_low) begin
      failures++;
      $error("field %0d started %0d cycles after the last pixel of field %0d, outside the derived bounds %0d to %0d",
             luma_field, wait_cycles, luma_field - 1, wait_low, wait_high);
    end
    if (allowance - wait_cycles < margin_low) begin
      failures++;
      $error("field %0d started %0d cycles after the last pixel, a margin of %0d to the bench's %0d, below the stated %0d",
             luma_field, wait_cycles, allowance - wait_cycles, allowance, margin_low);
    end

    $display("TRANSFER field %0d wait %0d ready_low %0d drain %0d request %0d release %0d phase %0d", luma_field,
             wait_cycles, ready_low, drain, request_cycles, release_cycles,
             (request_edge_ps - fab_phase_ps) % FAB_PERIOD_PS);
    if (wait_cycles < wait_min) wait_min = wait_cycles;
    if (wait_cycles > wait_max) wait_max = wait_cycles;
    if (ready_low < low_min) low_min = ready_low;
    if (ready_low > low_max) low_max = ready_low;
    if (request_cycles < request_min) request_min = request_cycles;
    if (request_cycles > request_max) request_max = request_cycles;
    if (release_cycles < release_min) release_min = release_cycles;
    if (release_cycles > release_max) release_max = release_cycles;
  endfunction

  // PIXEL-DOMAIN ENGINE
  always @(posedge clk_pix) pix_edges++;

  always @(negedge clk_pix) begin
    cycle++;
    if (cycle > TIMEOUT_CYCLES) $fatal(1, "no end after %0d cycles: %0d fields sent, %0d pixels out", cycle, luma_field, outputs);
    if (vout_valid === 1'b1) outputs++;
    watch_transfer();
    drive_chroma();
    drive_luma();
  end

  // RUN
  initial begin
    logic [31:0] value;
    wait (clocks_set);
    repeat (24) @(negedge clk_pix);
    @(negedge clk_fab);
    rst_fab_n = 1'b1;
    @(negedge clk_pix);
    rst_pix_n = 1'b1;

    reg_read(ADDR_PARAMS, value);
    latency = expected_latency(int'(value[4:0]));
    allowance = latency + READY_SLACK;
    wait_status_clear(STATUS_PIX_RESET);
    reg_write(ADDR_WIDTH, WIDTH);
    reg_write(ADDR_LINES, LINES);
    reg_write(ADDR_CONTROL, 32'd1);
    wait_status_clear(STATUS_COMMIT_PENDING);

    streams_on = 1'b1;
    wait (outputs == longint'(FIELDS) * WIDTH * LINES);
    repeat (40) @(negedge clk_fab);
    reg_read(ADDR_FIELD_COUNT, value);
    if (value != FIELDS) begin
      failures++;
      $error("FIELD_COUNT reads %0d after %0d fields", value, FIELDS);
    end

    $display("TRANSFER period %0d ps, clk_fab phase %0d ps, clk_pix phase %0d ps, seed %0d", pix_period_ps, fab_phase_ps,
             pix_phase_ps, seed);
    $display("TRANSFER starts %0d wait %0d..%0d ready_low %0d..%0d request %0d..%0d release %0d..%0d allowance %0d",
             starts, wait_min, wait_max, low_min, low_max, request_min, request_max, release_min, release_max, allowance);
    $display("TRANSFER %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
