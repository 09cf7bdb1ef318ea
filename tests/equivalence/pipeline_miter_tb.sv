// Two copies of the block, the current RTL and that of release 1.1, on the same random stimulus.
module pipeline_miter_tb;

  localparam int DECIM_TAPS = 11;

  // CLOCKS AND RESETS
  logic clk_pix = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_pix_n = 1'b0;
  logic rst_fab_n = 1'b0;

  always #4.1665 clk_pix = ~clk_pix;
  always #8.3335 clk_fab = ~clk_fab;

  // INPUTS
  logic        vin_y_valid = 1'b0;
  logic [9:0]  vin_y_data = '0;
  logic        vin_y_line_start = 1'b0;
  logic        vin_y_field_start = 1'b0;
  logic        vin_y_field = 1'b0;
  logic        vin_c_valid = 1'b0;
  logic [19:0] vin_c_data = '0;
  logic        vin_c_line_start = 1'b0;
  logic        vin_c_field_start = 1'b0;
  logic        vin_c_field = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        bist_en = 1'b0;
  logic [4:0]  bist_select = '0;
  logic        bist_write = 1'b0;
  logic        bist_read = 1'b0;
  logic [8:0]  bist_addr = '0;
  logic [63:0] bist_data_in = '0;
  logic [63:0] bist_mask = '0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;

  // OUTPUTS
  typedef struct packed {
    logic        vin_y_ready;
    logic        vin_c_ready;
    logic        vout_valid;
    logic [19:0] vout_data;
    logic        vout_line_start;
    logic        vout_field_start;
    logic        vout_field;
    logic        ahb_hreadyout;
    logic [31:0] ahb_hrdata;
    logic        ahb_hresp;
    logic [63:0] bist_data_out;
    logic [7:0]  scan_out;
  } outputs_t;

  outputs_t now_out;
  outputs_t old_out;
  logic     ahb_hready;

  assign ahb_hready = now_out.ahb_hreadyout;

  mugwort_gl #(.DECIM_TAPS(DECIM_TAPS)) u_now (
    .clk_pix, .clk_fab, .rst_pix_n, .rst_fab_n,
    .vin_y_valid, .vin_y_ready(now_out.vin_y_ready), .vin_y_data, .vin_y_line_start, .vin_y_field_start, .vin_y_field,
    .vin_c_valid, .vin_c_ready(now_out.vin_c_ready), .vin_c_data, .vin_c_line_start, .vin_c_field_start, .vin_c_field,
    .vout_valid(now_out.vout_valid), .vout_data(now_out.vout_data), .vout_line_start(now_out.vout_line_start),
    .vout_field_start(now_out.vout_field_start), .vout_field(now_out.vout_field),
    .ahb_hsel, .ahb_haddr, .ahb_htrans, .ahb_hwrite, .ahb_hsize, .ahb_hwdata, .ahb_hready,
    .ahb_hreadyout(now_out.ahb_hreadyout), .ahb_hrdata(now_out.ahb_hrdata), .ahb_hresp(now_out.ahb_hresp),
    .bist_en, .bist_select, .bist_write, .bist_read, .bist_addr, .bist_data_in, .bist_mask,
    .bist_data_out(now_out.bist_data_out),
    .scan_en, .scan_mode, .scan_in, .scan_out(now_out.scan_out)
  );

  mugwort_gl_old #(.DECIM_TAPS(DECIM_TAPS)) u_old (
    .clk_pix, .clk_fab, .rst_pix_n, .rst_fab_n,
    .vin_y_valid, .vin_y_ready(old_out.vin_y_ready), .vin_y_data, .vin_y_line_start, .vin_y_field_start, .vin_y_field,
    .vin_c_valid, .vin_c_ready(old_out.vin_c_ready), .vin_c_data, .vin_c_line_start, .vin_c_field_start, .vin_c_field,
    .vout_valid(old_out.vout_valid), .vout_data(old_out.vout_data), .vout_line_start(old_out.vout_line_start),
    .vout_field_start(old_out.vout_field_start), .vout_field(old_out.vout_field),
    .ahb_hsel, .ahb_haddr, .ahb_htrans, .ahb_hwrite, .ahb_hsize, .ahb_hwdata, .ahb_hready,
    .ahb_hreadyout(old_out.ahb_hreadyout), .ahb_hrdata(old_out.ahb_hrdata), .ahb_hresp(old_out.ahb_hresp),
    .bist_en, .bist_select, .bist_write, .bist_read, .bist_addr, .bist_data_in, .bist_mask,
    .bist_data_out(old_out.bist_data_out),
    .scan_en, .scan_mode, .scan_in, .scan_out(old_out.scan_out)
  );

  // SETTINGS
  int unsigned seed = 1;
  longint      cycles = 200000;
  int          luma_gap = 5;             // percent of cycles without a pixel
  int          chroma_gap = 5;

  // COMPARISON
  longint cycle = 0;
  longint mismatches = 0;
  longint pixels_out = 0;
  longint luma_taken = 0;

  task automatic compare(input string domain);
    if (now_out !== old_out) begin
      mismatches++;
      if (mismatches <= 10) begin
        $display("MISMATCH %s cycle %0d time %0t", domain, cycle, $time);
        $display("  now %h", now_out);
        $display("  old %h", old_out);
      end
    end
  endtask

  always @(negedge clk_pix) compare("pix");
  always @(negedge clk_fab) compare("fab");

  always @(posedge clk_pix) begin
    cycle <= cycle + 1;
    if (now_out.vout_valid) pixels_out <= pixels_out + 1;
  end

  // VIDEO FORMAT
  // The generator follows the last geometry written, so the streams agree with
  // the block from the next field on.
  int width = 16;
  int lines = 8;

  function automatic int random_width();
    return 4 * (2 + $urandom_range(0, 14));
  endfunction

  function automatic int random_lines();
    return 2 * (3 + $urandom_range(0, 5));
  endfunction

  function automatic logic [9:0] random_sample();
    case ($urandom_range(0, 9))
      0: return 10'($urandom_range(0, 40));
      1: return 10'($urandom_range(980, 1023));
      default: return 10'($urandom_range(0, 1023));
    endcase
  endfunction

  // LUMA STREAM
  int  luma_width = 16;
  int  luma_lines = 8;
  int  luma_pixel = 0;
  int  luma_line = 0;
  bit  luma_field = 1'b0;
  bit  luma_taken_edge = 1'b0;
  bit  chroma_taken_edge = 1'b0;

  always @(posedge clk_pix) begin
    luma_taken_edge <= vin_y_valid && now_out.vin_y_ready;
    chroma_taken_edge <= vin_c_valid && now_out.vin_c_ready;
  end

  task automatic luma_restart();
    luma_pixel = 0;
    luma_line = 0;
    luma_width = width;
    luma_lines = lines;
  endtask

  task automatic luma_step();
    if (luma_taken_edge) begin
      luma_taken++;
      luma_pixel++;
      if (luma_pixel == luma_width) begin
        luma_pixel = 0;
        luma_line++;
        if (luma_line == luma_lines) begin
          luma_line = 0;
          luma_field = ~luma_field;
          luma_width = width;
          luma_lines = lines;
        end
      end
    end
    if (!vin_y_valid || luma_taken_edge) begin
      vin_y_valid = $urandom_range(0, 99) >= luma_gap;
      vin_y_data = random_sample();
      vin_y_line_start = luma_pixel == 0;
      vin_y_field_start = luma_pixel == 0 && luma_line == 0;
      vin_y_field = luma_field;
      // stray flags now and then
      if ($urandom_range(0, 4999) == 0) vin_y_line_start = ~vin_y_line_start;
      if ($urandom_range(0, 19999) == 0) vin_y_field_start = ~vin_y_field_start;
    end
  endtask

  // CHROMA STREAM
  int chroma_width = 16;
  int chroma_lines = 8;
  int chroma_pair = 0;
  int chroma_line = 0;
  bit chroma_field = 1'b0;

  task automatic chroma_restart();
    chroma_pair = 0;
    chroma_line = 0;
    chroma_width = width;
    chroma_lines = lines;
  endtask

  task automatic chroma_step();
    if (chroma_taken_edge) begin
      chroma_pair++;
      if (chroma_pair == chroma_width / 2) begin
        chroma_pair = 0;
        chroma_line++;
        if (chroma_line == chroma_lines / 2) begin
          chroma_line = 0;
          chroma_field = ~chroma_field;
          chroma_width = width;
          chroma_lines = lines;
        end
      end
    end
    if (!vin_c_valid || chroma_taken_edge) begin
      vin_c_valid = $urandom_range(0, 99) >= chroma_gap;
      vin_c_data = {random_sample(), random_sample()};
      vin_c_line_start = chroma_pair == 0;
      vin_c_field_start = chroma_pair == 0 && chroma_line == 0;
      vin_c_field = chroma_field;
      if ($urandom_range(0, 9999) == 0) vin_c_line_start = ~vin_c_line_start;
    end
  endtask

  // PIXEL SIDE
  // Resets fall at a random point inside the cycle. The streams start again at
  // a field start after a pixel reset, as the reader does.
  int pix_reset_left = 0;

  always @(negedge clk_pix) begin
    if (pix_reset_left > 0) begin
      pix_reset_left--;
      if (pix_reset_left == 0) begin
        rst_pix_n = 1'b1;
      end
    end else if (cycle > 100 && $urandom_range(0, 59999) == 0) begin
      #($urandom_range(1, 3));
      rst_pix_n = 1'b0;
      pix_reset_left = $urandom_range(2, 6);
      vin_y_valid = 1'b0;
      vin_c_valid = 1'b0;
      luma_restart();
      chroma_restart();
    end
    if (rst_pix_n) begin
      luma_step();
      chroma_step();
    end else begin
      luma_taken_edge = 1'b0;
      chroma_taken_edge = 1'b0;
    end

    // scan inputs move, scan_en stays low
    scan_in = 8'($urandom());

    if (bist_en) begin
      bist_select = 5'($urandom());
      bist_write = $urandom_range(0, 1);
      bist_read = $urandom_range(0, 1);
      bist_addr = 9'($urandom());
      bist_data_in = {$urandom(), $urandom()};
      bist_mask = {$urandom(), $urandom()};
      if ($urandom_range(0, 99) == 0) bist_en = 1'b0;
    end else if (cycle > 100 && $urandom_range(0, 99999) == 0) begin
      bist_en = 1'b1;
    end
  end

  // FABRIC SIDE
  int fab_reset_left = 0;
  bit data_phase = 1'b0;
  bit data_write = 1'b0;
  logic [11:0] data_address;

  // Words set in the mask are never addressed (+skip_words=HEX, words 0 to 63).
  logic [63:0] skip_words = '0;

  function automatic logic [11:0] any_address();
    case ($urandom_range(0, 9))
      0: return 12'h004;
      1, 2: return 12'(4 * $urandom_range(0, 67));
      default: return 12'(4 * $urandom_range(6, 59));
    endcase
  endfunction

  function automatic logic [11:0] random_address();
    logic [11:0] address;
    do address = any_address(); while (address < 12'h100 && skip_words[address[7:2]]);
    return address;
  endfunction

  function automatic logic [31:0] write_value(input logic [11:0] address);
    case (address)
      12'h004: return 32'd1;
      12'h010: return random_width();
      12'h014: return random_lines();
      default: begin
        if ($urandom_range(0, 3) == 0) return $urandom();
        return 32'(13'($urandom()) - 13'd2048) + 32'd2048;
      end
    endcase
  endfunction

  // geometry and commit ahead of the random traffic
  logic [11:0] setup_address [$];
  logic [31:0] setup_value [$];

  always @(negedge clk_fab) begin
    if (fab_reset_left > 0) begin
      fab_reset_left--;
      if (fab_reset_left == 0) rst_fab_n = 1'b1;
    end else if (cycle > 100 && $urandom_range(0, 39999) == 0) begin
      #($urandom_range(1, 5));
      rst_fab_n = 1'b0;
      fab_reset_left = $urandom_range(2, 5);
    end

    if (ahb_hready) begin
      if (data_phase && setup_value.size() > 0 && data_address == setup_address[0]) begin
        ahb_hwdata = setup_value.pop_front();
        void'(setup_address.pop_front());
      end else if (data_phase) begin
        ahb_hwdata = data_write ? write_value(data_address) : $urandom();
        if (data_write && data_address == 12'h010) width = ahb_hwdata[11:0];
        if (data_write && data_address == 12'h014) lines = ahb_hwdata[10:0];
      end
      data_phase = 1'b0;
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      if (setup_address.size() > 0 && rst_fab_n) begin
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = setup_address[0];
        ahb_hwrite = 1'b1;
        ahb_hsize = 3'd2;
        data_phase = 1'b1;
        data_write = 1'b1;
        data_address = ahb_haddr;
      end else if ($urandom_range(0, 9) == 0) begin
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = random_address();
        // geometry and commit writes are kept rare, so that fields complete
        ahb_hwrite = $urandom_range(0, 1);
        if (ahb_hwrite && (ahb_haddr == 12'h004 || ahb_haddr == 12'h010 || ahb_haddr == 12'h014)
            && $urandom_range(0, 19) != 0) begin
          ahb_hwrite = 1'b0;
        end
        ahb_hsize = $urandom_range(0, 19) == 0 ? 3'($urandom_range(0, 2)) : 3'd2;
        data_phase = 1'b1;
        data_write = ahb_hwrite;
        data_address = ahb_haddr;
      end else begin
        ahb_haddr = 12'($urandom());
      end
    end
  end

  // RUN
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("skip_words=%h", skip_words));
    void'($urandom(seed));
    luma_gap = $urandom_range(0, 20);
    chroma_gap = $urandom_range(0, 20);
    width = random_width();
    lines = random_lines();

    // The first geometry is written right after the fabric reset.
    setup_address = '{12'h010, 12'h014, 12'h004};
    setup_value = '{32'(width), 32'(lines), 32'd1};
    repeat (3) @(negedge clk_pix);
    rst_fab_n = 1'b1;
    rst_pix_n = 1'b1;
    luma_restart();
    chroma_restart();

    wait (cycle >= cycles);
    $display("MITER seed %0d: %0d cycles, %0d luma pixels in, %0d pixels out, %0d mismatches",
             seed, cycle, luma_taken, pixels_out, mismatches);
    if (mismatches != 0 || pixels_out == 0) begin
      $display("MITER FAIL");
      $fatal(1, "the two copies differ");
    end
    $display("MITER PASS");
    $finish;
  end

endmodule
