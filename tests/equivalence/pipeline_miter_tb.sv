// Two copies of the block, the current RTL and an older release, on the same random or directed stimulus.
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

  // directed segment (+segment=NAME), random traffic without it
  string       segment = "";
  bit          directed = 1'b0;
  int          fields_released = 0;
  int          luma_fields = 0;
  int          chroma_fields = 0;
  int          field_luma [];            // W x N luma codes
  int          field_cb [];              // N/2 chroma lines of W/2 codes
  int          field_cr [];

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
          luma_fields++;
          luma_width = width;
          luma_lines = lines;
        end
      end
    end
    if (!vin_y_valid || luma_taken_edge) begin
      vin_y_valid = $urandom_range(0, 99) >= luma_gap && (!directed || luma_fields < fields_released);
      vin_y_data = directed ? directed_luma() : random_sample();
      vin_y_line_start = luma_pixel == 0;
      vin_y_field_start = luma_pixel == 0 && luma_line == 0;
      vin_y_field = luma_field;
      // stray flags now and then
      if (!directed && $urandom_range(0, 4999) == 0) vin_y_line_start = ~vin_y_line_start;
      if (!directed && $urandom_range(0, 19999) == 0) vin_y_field_start = ~vin_y_field_start;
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
          chroma_fields++;
          chroma_width = width;
          chroma_lines = lines;
        end
      end
    end
    if (!vin_c_valid || chroma_taken_edge) begin
      vin_c_valid = $urandom_range(0, 99) >= chroma_gap && (!directed || chroma_fields < fields_released);
      vin_c_data = directed ? directed_chroma() : {random_sample(), random_sample()};
      vin_c_line_start = chroma_pair == 0;
      vin_c_field_start = chroma_pair == 0 && chroma_line == 0;
      vin_c_field = chroma_field;
      if (!directed && $urandom_range(0, 9999) == 0) vin_c_line_start = ~vin_c_line_start;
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
    end else if (!directed && cycle > 100 && $urandom_range(0, 59999) == 0) begin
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
    end else if (!directed && cycle > 100 && $urandom_range(0, 99999) == 0) begin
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
    end else if (!directed && cycle > 100 && $urandom_range(0, 39999) == 0) begin
      #($urandom_range(1, 5));
      rst_fab_n = 1'b0;
      fab_reset_left = $urandom_range(2, 5);
    end

    if (directed) begin
      directed_bus();
    end else if (ahb_hready) begin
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

  // DIRECTED STIMULUS
  mg_pkg::coeff_set_t      field_set;
  mg_model_pkg::legalize_t field_legalize;

  function automatic logic [9:0] directed_luma();
    int index;
    index = luma_line * luma_width + luma_pixel;
    if (index >= field_luma.size()) return 10'd0;
    return 10'(field_luma[index]);
  endfunction

  function automatic logic [19:0] directed_chroma();
    int index;
    index = chroma_line * chroma_width / 2 + chroma_pair;
    if (index >= field_cb.size()) return 20'h80200;
    return {10'(field_cr[index]), 10'(field_cb[index])};
  endfunction

  // DIRECTED BUS
  typedef struct {
    logic [11:0] address;
    logic        write;
    logic [31:0] value;
  } bus_item_t;

  bus_item_t   bus_queue [$];
  logic [31:0] bus_data;
  int          dropped_address = -1;     // doctored stimulus for the failing twin

  task automatic directed_bus();
    bus_item_t item;
    if (!ahb_hready) return;
    if (data_phase) ahb_hwdata = bus_data;
    data_phase = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    if (bus_queue.size() > 0) begin
      item = bus_queue.pop_front();
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr = item.address;
      ahb_hwrite = item.write;
      ahb_hsize = 3'd2;
      data_phase = 1'b1;
      bus_data = item.value;
    end
  endtask

  task automatic bus_write(input int address, input logic [31:0] value);
    if (address == dropped_address) return;
    bus_queue.push_back('{12'(address), 1'b1, value});
  endtask

  task automatic bus_read(input int address);
    bus_queue.push_back('{12'(address), 1'b0, 32'd0});
  endtask

  task automatic bus_wait();
    while (bus_queue.size() > 0 || data_phase) @(negedge clk_fab);
    repeat (4) @(negedge clk_fab);
  endtask

  // Every staged register is written, then committed on the stopped channel.
  task automatic program_set(input mg_pkg::coeff_set_t set, input mg_model_pkg::legalize_t legalize);
    bus_write('h010, 32'(set.width));
    bus_write('h014, 32'(set.lines));
    bus_write('h018, 32'($signed(set.luma_gain)));
    bus_write('h01C, 32'($signed(set.luma_offset)));
    bus_write('h020, 32'($signed(set.chroma_m00)));
    bus_write('h024, 32'($signed(set.chroma_m01)));
    bus_write('h028, 32'($signed(set.chroma_m10)));
    bus_write('h02C, 32'($signed(set.chroma_m11)));
    bus_write('h030, 32'($signed(set.k_r_cr)));
    bus_write('h034, 32'($signed(set.k_g_cb)));
    bus_write('h038, 32'($signed(set.k_g_cr)));
    bus_write('h03C, 32'($signed(set.k_b_cb)));
    bus_write('h040, 32'(set.gamut_low));
    bus_write('h044, 32'(set.gamut_high));
    bus_write('h048, 32'(set.knee_start));
    bus_write('h04C, 32'(set.knee_span));
    bus_write('h050, 32'($signed(set.knee_curve)));
    bus_write('h054, 32'($signed(set.k_y_r)));
    bus_write('h058, 32'($signed(set.k_y_g)));
    bus_write('h05C, 32'($signed(set.k_y_b)));
    bus_write('h060, 32'($signed(set.k_cb)));
    bus_write('h064, 32'($signed(set.k_cr)));
    bus_write('h068, 32'(legalize));
    for (int phase = 0; phase < 4; phase++)
      for (int k = 0; k < 4; k++) bus_write('h080 + 16 * phase + 4 * k, 32'($signed(set.vinterp[phase][k])));
    for (int k = 0; k <= (DECIM_TAPS - 1) / 2; k++) bus_write('h0C0 + 4 * k, 32'($signed(set.decim_h[k])));
    bus_write('h004, 32'd1);
    bus_wait();
    repeat (40) @(negedge clk_fab);
  endtask

  // BOUNDARY VIEW
  // Excursion a_C, headroom h_C and the headroom before its clamp for one component.
  typedef struct {
    int a;
    int h;
    int raw;
  } view_t;

  typedef struct {
    view_t knee [3];
    view_t recheck [3];
    bit    knee_corrected;
    int    back_sum;                     // back matrix luma before its saturation
    int    recheck_difference [3];       // C - y in the re-check, before its saturation
  } probe_t;

  typedef enum {
    KNEE_2A, KNEE_2A_1, KNEE_H0, KNEE_CLAMP, KNEE_A0, KNEE_A2047, KNEE_A2048,
    RECHECK_A, RECHECK_A_1, RECHECK_H0, RECHECK_A0, RECHECK_A2047, RECHECK_A2048, NEIGHBOUR
  } relation_t;

  localparam string COMPONENT [3] = '{"R", "G", "B"};

  function automatic view_t component_view(input int y, input int component, input mg_pkg::coeff_set_t set);
    view_t view;
    int difference;
    difference = mg_model_pkg::sat(component - y);
    view.a = mg_model_pkg::magnitude(difference);
    view.h = mg_model_pkg::headroom(y, difference, set);
    view.raw = (difference >= 0) ? int'(set.gamut_high) - y : y - int'(set.gamut_low);
    return view;
  endfunction

  // One even pixel of a line whose chroma is flat, with pass-through vertical
  // and decimation taps, so that it sees its own pair in both units.
  function automatic probe_t probe(input mg_pkg::coeff_set_t set, input mg_model_pkg::legalize_t legalize,
                                   input int luma, input int cb_code, input int cr_code);
    probe_t result;
    int cb_taps[4];
    int cr_taps[4];
    int cb_p;
    int cr_p;
    int y_p;
    int rgb[3];
    int bent[3];
    int y_back;
    int cb_back[];
    int cr_back[];

    for (int k = 0; k < 4; k++) begin
      cb_taps[k] = cb_code - 512;
      cr_taps[k] = cr_code - 512;
    end
    mg_model_pkg::procamp_chroma(mg_model_pkg::vinterp(cb_taps, 0, set), mg_model_pkg::vinterp(cr_taps, 0, set),
                                 set, cb_p, cr_p);
    y_p = mg_model_pkg::procamp_luma(luma, set);
    mg_model_pkg::ycc_to_rgb(y_p, cb_p, cr_p, set, rgb);
    for (int c = 0; c < 3; c++) result.knee[c] = component_view(y_p, rgb[c], set);
    result.knee_corrected = mg_model_pkg::knee(y_p, rgb, set, legalize.knee_bypass, bent);

    cb_back = new[1];
    cr_back = new[1];
    result.back_sum = mg_model_pkg::product(bent[0], mg_model_pkg::coeff(set.k_y_r))
                      + mg_model_pkg::product(bent[1], mg_model_pkg::coeff(set.k_y_g))
                      + mg_model_pkg::product(bent[2], mg_model_pkg::coeff(set.k_y_b));
    mg_model_pkg::rgb_to_ycc(bent, set, y_back, cb_back[0], cr_back[0]);
    mg_model_pkg::ycc_to_rgb(y_back, mg_model_pkg::decimate(cb_back, 0, set, DECIM_TAPS),
                             mg_model_pkg::decimate(cr_back, 0, set, DECIM_TAPS), set, rgb);
    for (int c = 0; c < 3; c++) begin
      result.recheck[c] = component_view(y_back, rgb[c], set);
      result.recheck_difference[c] = rgb[c] - y_back;
    end
    return result;
  endfunction

  function automatic bit holds(input probe_t p, input relation_t relation, input int c);
    view_t knee;
    view_t recheck;
    knee = p.knee[c];
    recheck = p.recheck[c];
    case (relation)
      KNEE_2A: return knee.a > 0 && knee.h == 2 * knee.a;
      KNEE_2A_1: return knee.a > 0 && knee.h == 2 * knee.a - 1;
      KNEE_H0: return knee.a > 0 && knee.h == 0;
      KNEE_CLAMP: return knee.h == 2047 && knee.raw > 2047 && 2 * knee.a > 2047;
      KNEE_A0: return knee.a == 0;
      KNEE_A2047: return knee.a == 2047;
      KNEE_A2048: return knee.a == 2048;
      RECHECK_A: return recheck.a > 0 && recheck.h == recheck.a;
      RECHECK_A_1: return recheck.a > 0 && recheck.h == recheck.a - 1;
      RECHECK_H0: return recheck.a > 0 && recheck.h == 0;
      RECHECK_A0: return recheck.a == 0;
      RECHECK_A2047: return recheck.a == 2047;
      RECHECK_A2048: return recheck.a == 2048;
      default: return 1'b0;
    endcase
  endfunction

  // HIT TALLY
  int    hits [string];
  string wanted [$];

  function automatic void tally(input string name);
    if (hits.exists(name)) hits[name]++;
    else hits[name] = 1;
  endfunction

  function automatic string size_class(input int a);
    if (a < 64) return "small";
    if (a >= 512) return "large";
    return "mid";
  endfunction

  function automatic void classify(input string unit, input int c, input view_t view);
    string name;
    name = {unit, " ", COMPONENT[c], " "};
    if (view.a > 0 && view.h == 2 * view.a) tally({name, "h=2a ", size_class(view.a)});
    if (view.a > 0 && view.h == 2 * view.a - 1) tally({name, "h=2a-1 ", size_class(view.a)});
    if (view.a > 0 && view.h == view.a) tally({name, "h=a ", size_class(view.a)});
    if (view.a > 0 && view.h == view.a - 1) tally({name, "h=a-1 ", size_class(view.a)});
    if (view.a > 0 && view.h == 0) tally({name, "h=0"});
    if (view.h == 2047 && view.raw > 2047 && 2 * view.a > 2047) tally({name, "h=2047 clamped"});
    if (view.a == 0) tally({name, "a=0"});
    if (view.a == 2047) tally({name, "a=2047"});
    if (view.a == 2048) tally({name, "a=2048"});
  endfunction

  // The model's line, step by step, with h_C and a_C taken where the knee and
  // the re-check see them.
  function automatic void tally_line(input mg_pkg::coeff_set_t set, input mg_model_pkg::legalize_t legalize,
                                     input int line, input int field);
    int width;
    int pairs;
    int chroma_lines;
    int phase;
    int cb_p[];
    int cr_p[];
    int y_back[];
    int cb_back[];
    int cr_back[];
    int cb_d[];
    int cr_d[];
    view_t recheck[][3];
    int rgb[3];
    int bent[3];

    width = int'(set.width);
    pairs = width / 2;
    chroma_lines = int'(set.lines) / 2;
    phase = 2 * field + line % 2;
    cb_p = new[pairs];
    cr_p = new[pairs];
    y_back = new[width];
    cb_back = new[width];
    cr_back = new[width];
    cb_d = new[pairs];
    cr_d = new[pairs];
    recheck = new[width];

    for (int i = 0; i < pairs; i++) begin
      int cb_taps[4];
      int cr_taps[4];
      for (int k = 0; k < 4; k++) begin
        int source;
        source = mg_model_pkg::chroma_tap_line(line, k, chroma_lines) * pairs + i;
        cb_taps[k] = field_cb[source] - 512;
        cr_taps[k] = field_cr[source] - 512;
      end
      mg_model_pkg::procamp_chroma(mg_model_pkg::vinterp(cb_taps, phase, set), mg_model_pkg::vinterp(cr_taps, phase, set),
                                   set, cb_p[i], cr_p[i]);
    end

    for (int j = 0; j < width; j++) begin
      int y_p;
      y_p = mg_model_pkg::procamp_luma(field_luma[line * width + j], set);
      mg_model_pkg::ycc_to_rgb(y_p, mg_model_pkg::rebuild(cb_p, j), mg_model_pkg::rebuild(cr_p, j), set, rgb);
      for (int c = 0; c < 3; c++) classify("knee", c, component_view(y_p, rgb[c], set));
      void'(mg_model_pkg::knee(y_p, rgb, set, legalize.knee_bypass, bent));
      mg_model_pkg::rgb_to_ycc(bent, set, y_back[j], cb_back[j], cr_back[j]);
    end

    for (int i = 0; i < pairs; i++) begin
      cb_d[i] = mg_model_pkg::decimate(cb_back, 2 * i, set, DECIM_TAPS);
      cr_d[i] = mg_model_pkg::decimate(cr_back, 2 * i, set, DECIM_TAPS);
    end

    for (int j = 0; j < width; j++) begin
      mg_model_pkg::ycc_to_rgb(y_back[j], mg_model_pkg::rebuild(cb_d, j), mg_model_pkg::rebuild(cr_d, j), set, rgb);
      for (int c = 0; c < 3; c++) begin
        recheck[j][c] = component_view(y_back[j], rgb[c], set);
        classify("recheck", c, recheck[j][c]);
      end
    end

    // an even pixel out of gamut followed by three that may skip
    for (int j = 0; j + 3 < width; j += 2) begin
      for (int c = 0; c < 3; c++) begin
        if (recheck[j][c].h < recheck[j][c].a && recheck[j + 1][c].h >= recheck[j + 1][c].a
            && recheck[j + 2][c].h >= recheck[j + 2][c].a && recheck[j + 3][c].h >= recheck[j + 3][c].a)
          tally({"recheck ", COMPONENT[c], " skipped neighbour"});
      end
    end
  endfunction

  // FIELD DESIGN
  // Every field starts from one set. Both proc amp outputs are the sum of
  // the two chroma inputs (twice the sum at a chroma gain of 8191), the
  // vertical taps pass chroma line m to luma lines 2m and 2m+1, and the
  // decimator passes the even pixel. The knee starts at 1 and spans to 2,
  // so its gain is 4096 for s up to about 6892 and still falls near 8191.
  int luma_shift = 0;                    // doctored stimulus for the failing twin

  function automatic mg_pkg::coeff_set_t base_set(input int chroma_gain);
    mg_pkg::coeff_set_t set;
    set = mg_pkg::coeff_reset(DECIM_TAPS);
    set.luma_gain = 14'sd4096;
    set.luma_offset = '0;
    set.chroma_m00 = 14'(chroma_gain);
    set.chroma_m01 = 14'(chroma_gain);
    set.chroma_m10 = 14'(chroma_gain);
    set.chroma_m11 = 14'(chroma_gain);
    set.k_r_cr = '0;
    set.k_g_cb = '0;
    set.k_g_cr = '0;
    set.k_b_cb = '0;
    set.gamut_low = 10'd64;
    set.gamut_high = 10'd940;
    set.knee_start = 13'd4096;
    set.knee_span = 13'd4095;
    set.knee_curve = 14'sd6000;
    set.k_y_r = '0;
    set.k_y_g = '0;
    set.k_y_b = '0;
    set.k_cb = 14'sd4096;
    set.k_cr = 14'sd4096;
    for (int phase = 0; phase < 4; phase++) begin
      set.vinterp[phase] = '0;
      set.vinterp[phase][(phase % 2 == 0) ? 2 : 1] = 14'sd4096;
    end
    set.decim_h = '0;
    set.decim_h[0] = 14'sd4096;
    return set;
  endfunction

  // Knee fields carry the tested component alone into the knee and bring its
  // bent excursion out at back_gain, in chroma for R and B and in luma for G.
  function automatic void knee_matrices(inout mg_pkg::coeff_set_t set, input int c, input int sign,
                                        input int front_gain, input int back_gain);
    case (c)
      0: begin
        set.k_r_cr = 14'(front_gain);
        set.k_y_g = 14'sd4096;
        set.k_cr = 14'(back_gain);
      end
      1: begin
        set.k_g_cb = 14'(front_gain);
        set.k_y_g = 14'(sign * back_gain);
        set.k_y_r = 14'(-sign * back_gain);
      end
      default: begin
        set.k_b_cb = 14'(front_gain);
        set.k_y_g = 14'sd4096;
        set.k_cb = 14'(back_gain);
      end
    endcase
  endfunction

  // Re-check fields scale the excursion between the units, so that the
  // re-check boundary falls where the knee passes the pixel unchanged. G
  // reaches the re-check through B, which keeps 3/8 of its excursion.
  function automatic void recheck_matrices(inout mg_pkg::coeff_set_t set, input int c, input int recheck_gain);
    case (c)
      0: begin
        set.k_r_cr = 14'sd4096;
        set.k_y_g = 14'sd4096;
        set.k_cr = 14'(recheck_gain);
      end
      1: begin
        set.k_g_cb = 14'sd8191;
        set.k_b_cb = 14'sd3072;
        set.k_y_r = 14'sd4096;
        set.k_cb = 14'sd8191;
      end
      default: begin
        set.k_b_cb = 14'sd4096;
        set.k_y_g = 14'sd4096;
        set.k_cb = 14'(recheck_gain);
      end
    endcase
  endfunction

  // luma offset that centres the input codes on a headroom
  function automatic int offset_for(input int sign, input int center);
    int offset;
    offset = (sign > 0) ? 940 - center - 512 : 64 + center - 512;
    return mg_model_pkg::clamp(offset, -1024, 1023);
  endfunction

  // A chroma line whose proc amp output is x on both components.
  function automatic void chroma_codes(input int x, input int chroma_gain, output int cb_code, output int cr_code);
    int sum;
    int cb_v;
    sum = (chroma_gain == 4096) ? x : x / 2;
    cb_v = sum >>> 1;
    cb_code = 512 + mg_model_pkg::clamp(cb_v, -512, 511);
    cr_code = 512 + mg_model_pkg::clamp(sum - cb_v, -512, 511);
  endfunction

  function automatic int middle_match(input mg_pkg::coeff_set_t set, input mg_model_pkg::legalize_t legalize,
                                      input relation_t relation, input int c, input int cb_code, input int cr_code);
    int found [$];
    for (int luma = 0; luma < 1024; luma++)
      if (holds(probe(set, legalize, luma, cb_code, cr_code), relation, c)) found.push_back(luma);
    if (found.size() == 0) return -1;
    return found[found.size() / 2];
  endfunction

  // Out of gamut in the re-check (first) or just inside it (second), with the
  // knee's gain at 4096 in both.
  function automatic void neighbour_codes(input mg_pkg::coeff_set_t set, input mg_model_pkg::legalize_t legalize,
                                          input int c, input int cb_code, input int cr_code,
                                          output int outside_code, output int inside_code);
    int outside_ratio;
    int inside_margin;
    outside_code = -1;
    inside_code = -1;
    outside_ratio = 4096;
    inside_margin = 4096;
    for (int luma = 0; luma < 1024; luma++) begin
      probe_t p;
      view_t view;
      p = probe(set, legalize, luma, cb_code, cr_code);
      view = p.recheck[c];
      if (p.knee_corrected || view.a == 0) continue;
      if (view.h < view.a && view.h * 4096 / view.a < outside_ratio) begin
        outside_code = luma;
        outside_ratio = view.h * 4096 / view.a;
      end
      if (view.h >= view.a && view.h - view.a < inside_margin) begin
        inside_code = luma;
        inside_margin = view.h - view.a;
      end
    end
  endfunction

  // Builds a field of 2 * excursions.size() lines. Lines 2m and 2m+1 share
  // chroma line m, whose proc amp output is excursions[m]. Every relation
  // gets a window of 16 pixels around a luma code where it holds for the
  // tested component: a ramp, a flat run and a ramp. Odd lines are turned by
  // one pixel, so that a window starts on both pixel parities.
  task automatic build_field(input mg_pkg::coeff_set_t set, input mg_model_pkg::legalize_t legalize, input int c,
                             input int chroma_gain, input int excursions [], input relation_t relations [$]);
    localparam int WINDOW [16] = '{2, 1, 0, -1, 0, 0, 0, 0, 0, 0, 0, 0, -2, -1, 0, 1};
    int width;
    int lines;
    int line_luma [];

    width = (relations[0] == NEIGHBOUR) ? 32 : 16 * relations.size();
    lines = 2 * excursions.size();
    set.width = 12'(width);
    set.lines = 11'(lines);
    field_set = set;
    field_legalize = legalize;
    field_luma = new[width * lines];
    field_cb = new[width / 2 * lines / 2];
    field_cr = new[width / 2 * lines / 2];
    line_luma = new[width];

    for (int m = 0; m < excursions.size(); m++) begin
      int cb_code;
      int cr_code;
      chroma_codes(excursions[m], chroma_gain, cb_code, cr_code);
      for (int i = 0; i < width / 2; i++) begin
        field_cb[m * width / 2 + i] = cb_code;
        field_cr[m * width / 2 + i] = cr_code;
      end

      if (relations[0] == NEIGHBOUR) begin
        int outside_code;
        int inside_code;
        neighbour_codes(set, legalize, c, cb_code, cr_code, outside_code, inside_code);
        for (int j = 0; j < width; j++) line_luma[j] = (j % 8 == 2) ? outside_code : inside_code;
      end else begin
        foreach (relations[r]) begin
          int center;
          center = middle_match(set, legalize, relations[r], c, cb_code, cr_code);
          for (int k = 0; k < 16; k++) line_luma[16 * r + k] = (center < 0) ? 512 : center + WINDOW[k];
        end
      end

      for (int j = 0; j < width; j++) begin
        field_luma[2 * m * width + j] = mg_model_pkg::clamp(line_luma[j] + luma_shift, 0, 1023);
        field_luma[(2 * m + 1) * width + j] =
          mg_model_pkg::clamp(line_luma[(relations[0] == NEIGHBOUR) ? j : (j + width - 1) % width] + luma_shift, 0, 1023);
      end
    end
  endtask

  // FIELD RUN
  logic [19:0]             video_seen [$];
  longint                  model_differences = 0;
  int                      fields_run = 0;

  always @(negedge clk_pix) if (directed && old_out.vout_valid) video_seen.push_back(old_out.vout_data);

  // The older copy must give the model's video, or the stimulus did not land
  // where the tally says.
  task automatic run_field();
    logic [19:0] expected [];
    int          knee_count;
    int          recheck_count;
    int          clip_count;
    int          field;
    int          pixels;
    int          waited;

    program_set(field_set, field_legalize);
    field = luma_field;
    for (int n = 0; n < int'(field_set.lines); n++) tally_line(field_set, field_legalize, n, field);
    mg_model_pkg::model_field(field_set, field_legalize, DECIM_TAPS, field, field_luma, field_cb, field_cr,
                              expected, knee_count, recheck_count, clip_count);

    width = int'(field_set.width);
    lines = int'(field_set.lines);
    luma_width = width;
    luma_lines = lines;
    chroma_width = width;
    chroma_lines = lines;
    pixels = width * lines;
    video_seen.delete();
    fields_released++;
    waited = 0;
    while (video_seen.size() < pixels && waited < 40 * pixels + 20000) begin
      @(posedge clk_pix);
      waited++;
    end
    if (video_seen.size() != pixels) $fatal(1, "field %0d of %s: %0d of %0d pixels out", fields_run, segment,
                                            video_seen.size(), pixels);
    foreach (expected[k]) begin
      if (video_seen[k] !== expected[k]) begin
        model_differences++;
        if (model_differences <= 5)
          $display("MODEL field %0d pixel %0d: older copy %h, model %h", fields_run, k, video_seen[k], expected[k]);
      end
    end

    // counters of the field, compared like every other output
    repeat (150) @(negedge clk_pix);
    for (int address = 'h100; address <= 'h10C; address += 4) bus_read(address);
    bus_read('h008);
    bus_wait();
    fields_run++;
  endtask

  // SEGMENTS
  localparam string SIZES [2] = '{"small", "large"};
  localparam string LIMITS [3] = '{"a=0", "a=2047", "a=2048"};

  task automatic knee_boundary();
    localparam int SMALL [5] = '{9, 23, 38, 51, 62};
    localparam int LARGE [5] = '{520, 610, 700, 800, 900};
    for (int c = 0; c < 3; c++) begin
      foreach (SIZES[s]) begin
        wanted.push_back({"knee ", COMPONENT[c], " h=2a ", SIZES[s]});
        wanted.push_back({"knee ", COMPONENT[c], " h=2a-1 ", SIZES[s]});
      end
      for (int sign = -1; sign <= 1; sign += 2) begin
        for (int large_set = 0; large_set < 2; large_set++) begin
          mg_pkg::coeff_set_t set;
          int excursions [];
          int center;
          excursions = new[5];
          center = 0;
          foreach (excursions[m]) begin
            excursions[m] = sign * (large_set ? LARGE[m] : SMALL[m]);
            center += 2 * (large_set ? LARGE[m] : SMALL[m]) / 5;
          end
          set = base_set(4096);
          set.luma_offset = 11'(offset_for(sign, center));
          knee_matrices(set, c, sign, 4096, 4096);
          build_field(set, '0, c, 4096, excursions, '{KNEE_2A, KNEE_2A_1});
          run_field();
        end
      end
    end
  endtask

  task automatic recheck_boundary();
    localparam int SMALL [5] = '{6, 18, 33, 47, 60};
    localparam int LARGE [5] = '{800, 1000, 1200, 1400, 1600};
    for (int c = 0; c < 3; c++) begin
      foreach (SIZES[s]) begin
        wanted.push_back({"recheck ", COMPONENT[c], " h=a ", SIZES[s]});
        wanted.push_back({"recheck ", COMPONENT[c], " h=a-1 ", SIZES[s]});
      end
      for (int sign = -1; sign <= 1; sign += 2) begin
        for (int large_set = 0; large_set < 2; large_set++) begin
          mg_pkg::coeff_set_t set;
          int excursions [];
          int center;
          int chroma_gain;
          chroma_gain = large_set ? 8191 : 4096;
          excursions = new[5];
          center = 0;
          foreach (excursions[m]) begin
            int target;
            target = large_set ? LARGE[m] : SMALL[m];
            excursions[m] = sign * ((c == 1) ? target / 3 : target * 2 / 3);
            center += target / 5;
          end
          set = base_set(chroma_gain);
          set.luma_offset = 11'(offset_for(sign, center));
          recheck_matrices(set, c, 6144);
          build_field(set, '0, c, chroma_gain, excursions, '{RECHECK_A, RECHECK_A_1});
          run_field();
        end
      end
    end
  endtask

  task automatic headroom_limits();
    for (int c = 0; c < 3; c++) begin
      mg_pkg::coeff_set_t set;
      mg_model_pkg::legalize_t bypass;
      int excursions [];
      wanted.push_back({"knee ", COMPONENT[c], " h=2047 clamped"});
      wanted.push_back({"knee ", COMPONENT[c], " h=0"});
      wanted.push_back({"recheck ", COMPONENT[c], " h=0"});

      // Luma of -2048 from a negative gain and offset leaves 2988 of headroom
      // before the clamp, above 2 * a_C for these excursions.
      set = base_set(8191);
      set.luma_gain = -14'sd8192;
      set.luma_offset = -11'sd1024;
      knee_matrices(set, c, 1, 4096, (c == 1) ? 4096 : 2048);
      build_field(set, '0, c, 8191, '{1030, 1050, 1200, 1400, 1490}, '{KNEE_CLAMP});
      run_field();

      // zero headroom above GAMUT_HIGH and below GAMUT_LOW (G only above)
      set = base_set(4096);
      knee_matrices(set, c, 1, 4096, 4096);
      if (c == 1) excursions = '{150, 300, 500, 700, 900};
      else excursions = '{300, -300, 500, -500, 150};
      build_field(set, '0, c, 4096, excursions, '{KNEE_H0});
      run_field();

      // The knee would bend a pixel with zero headroom to luma, so it is
      // bypassed here.
      set = base_set(4096);
      recheck_matrices(set, c, 6144);
      bypass = '0;
      bypass.knee_bypass = 1'b1;
      build_field(set, bypass, c, 4096, '{100, -100, 200, -200, 300}, '{RECHECK_H0});
      run_field();
    end
  endtask

  task automatic excursion_limits();
    for (int c = 0; c < 3; c++) begin
      foreach (LIMITS[k]) begin
        wanted.push_back({"knee ", COMPONENT[c], " ", LIMITS[k]});
        wanted.push_back({"recheck ", COMPONENT[c], " ", LIMITS[k]});
      end

      // d_C saturates at 2047 for luma at or below 0 and at -2048 for luma at
      // or above 0. After the knee, the re-check sees a saturated excursion
      // only where the headroom is above 1024, so its fields sit at the ends
      // of the luma range.
      for (int sign = -1; sign <= 1; sign += 2) begin
        mg_pkg::coeff_set_t set;
        int excursions [];
        relation_t relations [$];
        if (sign > 0) excursions = '{2044, 1800, 0, 1600, 1200};
        else excursions = '{-2048, -1800, 0, -1600, -1200};

        set = base_set(8191);
        set.luma_offset = -11'sd512;
        knee_matrices(set, c, sign, 8191, 1024);
        if (sign > 0) relations = '{KNEE_A2047, KNEE_A0};
        else relations = '{KNEE_A2048, KNEE_A0};
        build_field(set, '0, c, 8191, excursions, relations);
        run_field();

        set = base_set(8191);
        set.luma_offset = (sign > 0) ? -11'sd1024 : 11'sd1023;
        recheck_matrices(set, c, 8191);
        if (sign > 0) relations = '{RECHECK_A2047, RECHECK_A0};
        else relations = '{RECHECK_A2048, RECHECK_A0};
        build_field(set, '0, c, 8191, excursions, relations);
        run_field();
      end
    end
  endtask

  task automatic skipped_neighbour();
    for (int c = 0; c < 3; c++) begin
      wanted.push_back({"recheck ", COMPONENT[c], " skipped neighbour"});
      for (int sign = -1; sign <= 1; sign += 2) begin
        mg_pkg::coeff_set_t set;
        set = base_set(4096);
        set.luma_offset = 11'(offset_for(sign, (c == 1) ? 540 : 270));
        recheck_matrices(set, c, 6144);
        build_field(set, '0, c, 4096, '{sign * 60, sign * 120, sign * 180, sign * 240, sign * 300}, '{NEIGHBOUR});
        run_field();
      end
    end
  endtask

  // A field of one flat chroma code and a luma ramp that turns on odd lines.
  // Every pixel sees the same chroma through the pass-through taps, so the
  // probe of its luma code stands for it in the tally.
  task automatic ramp_field(input mg_pkg::coeff_set_t set, input mg_model_pkg::legalize_t legalize,
                            input int first_code, input int step, input int cb_code, input int cr_code);
    localparam int WIDTH = 32;
    localparam int LINES = 4;
    set.width = 12'(WIDTH);
    set.lines = 11'(LINES);
    field_set = set;
    field_legalize = legalize;
    field_luma = new[WIDTH * LINES];
    field_cb = new[WIDTH / 2 * LINES / 2];
    field_cr = new[WIDTH / 2 * LINES / 2];
    foreach (field_cb[i]) begin
      field_cb[i] = cb_code;
      field_cr[i] = cr_code;
    end

    for (int n = 0; n < LINES; n++) begin
      for (int j = 0; j < WIDTH; j++) begin
        int code;
        probe_t p;
        code = mg_model_pkg::clamp(first_code + step * ((n % 2 == 0) ? j : WIDTH - 1 - j) + n + luma_shift, 0, 1023);
        field_luma[n * WIDTH + j] = code;
        p = probe(set, legalize, code, cb_code, cr_code);
        if (p.back_sum > 2047) tally("back matrix Y above 2047");
        if (p.recheck_difference[1] < -2048) tally("recheck G C-y below -2048");
        if (p.recheck_difference[1] < -2048 && p.recheck[1].h >= 512) tally("recheck G C-y below -2048, h from 512");
      end
    end
  endtask

  task automatic saturation_limits();
    mg_pkg::coeff_set_t set;
    mg_model_pkg::legalize_t bypass;
    wanted.push_back("back matrix Y above 2047");
    wanted.push_back("recheck G C-y below -2048, h from 512");

    // Grey pixels with the three luma terms at unity give Y = 3y, which
    // saturates from y = 683 on. The chroma scales are kept at 1/4 so that
    // the color differences of the saturated branch stay inside the output
    // clip.
    set = base_set(4096);
    set.k_y_r = 14'sd4096;
    set.k_y_g = 14'sd4096;
    set.k_y_b = 14'sd4096;
    set.k_cb = 14'sd1024;
    set.k_cr = 14'sd1024;
    ramp_field(set, '0, 560, 14, 512, 512);
    run_field();

    // G alone carries chroma forward and leaves the color matrix 2048 below
    // luma, where the bypassed knee keeps it. The back matrix takes half of
    // G into luma, so Cb and Cr return near 2048 - y and the re-check's G
    // lies about four times that below luma. A headroom of 512 or more
    // makes the ratio of a = 2047 one code above that of a = 2048, and the
    // chroma scale of 8000 keeps Cb and Cr off multiples of 1024, so the
    // scaled chroma shows the difference.
    set = base_set(8191);
    set.luma_offset = 11'sd600;
    set.k_g_cb = -14'sd8192;
    set.k_g_cr = -14'sd8192;
    set.k_y_r = 14'sd4096;
    set.k_y_g = 14'sd2048;
    set.k_cb = 14'sd8000;
    set.k_cr = 14'sd8000;
    bypass = '0;
    bypass.knee_bypass = 1'b1;
    ramp_field(set, bypass, 480, 14, 1000, 1000);
    run_field();
  endtask

  task automatic run_segment();
    int missed;

    void'($value$plusargs("luma_shift=%d", luma_shift));
    void'($value$plusargs("drop_address=%h", dropped_address));
    repeat (3) @(negedge clk_pix);
    rst_fab_n = 1'b1;
    rst_pix_n = 1'b1;
    repeat (10) @(negedge clk_fab);

    case (segment)
      "knee_boundary": knee_boundary();
      "recheck_boundary": recheck_boundary();
      "headroom_limits": headroom_limits();
      "excursion_limits": excursion_limits();
      "skipped_neighbour": skipped_neighbour();
      "saturation_limits": saturation_limits();
      default: $fatal(1, "no segment %s", segment);
    endcase
    repeat (50) @(negedge clk_pix);

    missed = 0;
    foreach (wanted[k]) begin
      int count;
      count = hits.exists(wanted[k]) ? hits[wanted[k]] : 0;
      $display("HITS %-36s %0d", wanted[k], count);
      if (count == 0) missed++;
    end
    foreach (hits[name]) $display("SEEN %-36s %0d", name, hits[name]);
    $display("MITER segment %s: %0d fields, %0d cycles, %0d pixels out, %0d mismatches, %0d model differences, %0d boundaries missed",
             segment, fields_run, cycle, pixels_out, mismatches, model_differences, missed);
    if (missed != 0) $display("MITER MISSED a boundary of the segment");
    if (mismatches != 0 || model_differences != 0 || missed != 0 || pixels_out == 0) begin
      $display("MITER FAIL");
      $fatal(1, "segment %s failed", segment);
    end
    $display("MITER PASS");
    $finish;
  endtask

  // RUN
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("skip_words=%h", skip_words));
    directed = $value$plusargs("segment=%s", segment);
    void'($urandom(seed));
    luma_gap = $urandom_range(0, 20);
    chroma_gap = $urandom_range(0, 20);
    if (directed) run_segment();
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
