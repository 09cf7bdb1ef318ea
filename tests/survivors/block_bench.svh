  // BLOCK INPUTS
  // The including bench declares vin_y_ready, vin_c_ready and ahb_hreadyout
  // of the design it drives before this file, since the tasks below wait on them.
  real pix_period = 6.734;
  real fab_period = 16.667;
  real fab_phase = 0.0;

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

  // SINGLE AHB TRANSFERS
  task automatic address_phase(input logic [11:0] address, input logic write);
    @(posedge clk_fab) #1;
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    @(posedge clk_fab) #1;
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    address_phase(address, 1);
    ahb_hwdata = data;
    while (ahb_hreadyout !== 1'b1) @(posedge clk_fab) #1;
  endtask

  // VIDEO
  // Each bench counts pix_cycles itself, at the clk_pix edge it compares or samples on.
  int width = 16;
  int lines = 10;
  longint pix_cycles;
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
      if (vin_y_valid && vin_y_ready) begin
        luma_sent++;
        last_luma_cycle = pix_cycles;
      end
      if (vin_c_valid && vin_c_ready) chroma_sent++;
      #0.5;
    end
    vin_y_valid = 0;
    vin_c_valid = 0;
  endtask

  // RESET AND GEOMETRY
  task automatic leave_reset();
    repeat (20) @(posedge clk_pix);
    @(posedge clk_fab) #1;
    rst_fab_n = 1;
    #1 rst_pix_n = 1;
    repeat (10) @(posedge clk_pix);
    register_write(12'h010, width);
    register_write(12'h014, lines);
  endtask

  task automatic start_block();
    register_write(12'h004, 1);
    repeat (20) @(posedge clk_fab);
  endtask
