// Register map, stimulus generators and field records of the mugwort_gl testbench.
package mg_tb_pkg;

  import mg_pkg::*;
  import mg_model_pkg::*;

  // REGISTER MAP
  localparam int ADDR_ID = 'h000;
  localparam int ADDR_CONTROL = 'h004;
  localparam int ADDR_STATUS = 'h008;
  localparam int ADDR_PARAMS = 'h00C;
  localparam int ADDR_WIDTH = 'h010;
  localparam int ADDR_LINES = 'h014;
  localparam int ADDR_LUMA_GAIN = 'h018;
  localparam int ADDR_LUMA_OFFSET = 'h01C;
  localparam int ADDR_CHROMA_M00 = 'h020;
  localparam int ADDR_CHROMA_M01 = 'h024;
  localparam int ADDR_CHROMA_M10 = 'h028;
  localparam int ADDR_CHROMA_M11 = 'h02C;
  localparam int ADDR_K_R_CR = 'h030;
  localparam int ADDR_K_G_CB = 'h034;
  localparam int ADDR_K_G_CR = 'h038;
  localparam int ADDR_K_B_CB = 'h03C;
  localparam int ADDR_GAMUT_LOW = 'h040;
  localparam int ADDR_GAMUT_HIGH = 'h044;
  localparam int ADDR_KNEE_START = 'h048;
  localparam int ADDR_KNEE_SPAN = 'h04C;
  localparam int ADDR_KNEE_CURVE = 'h050;
  localparam int ADDR_K_Y_R = 'h054;
  localparam int ADDR_K_Y_G = 'h058;
  localparam int ADDR_K_Y_B = 'h05C;
  localparam int ADDR_K_CB = 'h060;
  localparam int ADDR_K_CR = 'h064;
  localparam int ADDR_LEGALIZE = 'h068;
  localparam int ADDR_VINTERP = 'h080;
  localparam int ADDR_DECIM_H = 'h0C0;
  localparam int ADDR_KNEE_COUNT = 'h100;
  localparam int ADDR_RECHECK_COUNT = 'h104;
  localparam int ADDR_FIELD_COUNT = 'h108;
  localparam int ADDR_CLIP_COUNT = 'h10C;

  localparam logic [31:0] ID_VALUE = 32'h4D47_4C03;

  localparam int STATUS_COMMIT_PENDING = 0;
  localparam int STATUS_PIX_RESET = 1;
  localparam int STATUS_GAP = 2;
  localparam int STATUS_DROPPED = 3;
  localparam int STATUS_LINE_ERROR = 4;
  localparam int STATUS_FIELD_ACTIVE = 5;

  localparam int STAGED_FIRST = 'h010;
  localparam int STAGED_LAST = 'h0EC;

  // Helpers called from many places are kept out of line by the comment in their body,
  // because inlined at every call they make the bench's C++ too large to compile quickly.
  function automatic logic [31:0] sign_extend(input logic [31:0] value, input int bits);
    /* verilator no_inline_task */
    logic [31:0] mask;
    mask = (32'd1 << bits) - 1;
    value = value & mask;
    if (value[bits-1]) value = value | ~mask;
    return value;
  endfunction

  // staged registers that exist at this tap count
  function automatic bit is_staged(input int address, input int taps);
    /* verilator no_inline_task */
    if (address >= ADDR_WIDTH && address <= ADDR_K_CR) return 1;
    if (address >= ADDR_VINTERP && address < ADDR_VINTERP + 64) return 1;
    if (address >= ADDR_DECIM_H && address <= ADDR_DECIM_H + 4 * ((taps - 1) / 2)) return 1;
    return 0;
  endfunction

  // value that a read of a staged register returns for the set
  function automatic logic [31:0] staged_read(input coeff_set_t set, input int address, input int taps);
    /* verilator no_inline_task */
    int index;
    case (address)
      ADDR_WIDTH: return 32'(set.width) & 32'hFFC;
      ADDR_LINES: return 32'(set.lines) & 32'h7FE;
      ADDR_LUMA_GAIN: return sign_extend(32'(set.luma_gain), 14);
      ADDR_LUMA_OFFSET: return sign_extend(32'(set.luma_offset), 11);
      ADDR_CHROMA_M00: return sign_extend(32'(set.chroma_m00), 14);
      ADDR_CHROMA_M01: return sign_extend(32'(set.chroma_m01), 14);
      ADDR_CHROMA_M10: return sign_extend(32'(set.chroma_m10), 14);
      ADDR_CHROMA_M11: return sign_extend(32'(set.chroma_m11), 14);
      ADDR_K_R_CR: return sign_extend(32'(set.k_r_cr), 14);
      ADDR_K_G_CB: return sign_extend(32'(set.k_g_cb), 14);
      ADDR_K_G_CR: return sign_extend(32'(set.k_g_cr), 14);
      ADDR_K_B_CB: return sign_extend(32'(set.k_b_cb), 14);
      ADDR_GAMUT_LOW: return 32'(set.gamut_low);
      ADDR_GAMUT_HIGH: return 32'(set.gamut_high);
      ADDR_KNEE_START: return 32'(set.knee_start);
      ADDR_KNEE_SPAN: return 32'(set.knee_span);
      ADDR_KNEE_CURVE: return sign_extend(32'(set.knee_curve), 14);
      ADDR_K_Y_R: return sign_extend(32'(set.k_y_r), 14);
      ADDR_K_Y_G: return sign_extend(32'(set.k_y_g), 14);
      ADDR_K_Y_B: return sign_extend(32'(set.k_y_b), 14);
      ADDR_K_CB: return sign_extend(32'(set.k_cb), 14);
      ADDR_K_CR: return sign_extend(32'(set.k_cr), 14);
      default: ;
    endcase
    if (address >= ADDR_VINTERP && address < ADDR_VINTERP + 64) begin
      index = (address - ADDR_VINTERP) / 4;
      return sign_extend(32'(set.vinterp[index / 4][index % 4]), 14);
    end
    if (is_staged(address, taps)) return sign_extend(32'(set.decim_h[(address - ADDR_DECIM_H) / 4]), 14);
    return 32'd0;
  endfunction

  // set after a write of data to a staged register
  function automatic coeff_set_t staged_write(input coeff_set_t set, input int address,
                                              input logic [31:0] data, input int taps);
    /* verilator no_inline_task */
    int index;
    case (address)
      ADDR_WIDTH: set.width = {data[11:2], 2'b00};
      ADDR_LINES: set.lines = {data[10:1], 1'b0};
      ADDR_LUMA_GAIN: set.luma_gain = data[13:0];
      ADDR_LUMA_OFFSET: set.luma_offset = data[10:0];
      ADDR_CHROMA_M00: set.chroma_m00 = data[13:0];
      ADDR_CHROMA_M01: set.chroma_m01 = data[13:0];
      ADDR_CHROMA_M10: set.chroma_m10 = data[13:0];
      ADDR_CHROMA_M11: set.chroma_m11 = data[13:0];
      ADDR_K_R_CR: set.k_r_cr = data[13:0];
      ADDR_K_G_CB: set.k_g_cb = data[13:0];
      ADDR_K_G_CR: set.k_g_cr = data[13:0];
      ADDR_K_B_CB: set.k_b_cb = data[13:0];
      ADDR_GAMUT_LOW: set.gamut_low = data[9:0];
      ADDR_GAMUT_HIGH: set.gamut_high = data[9:0];
      ADDR_KNEE_START: set.knee_start = data[12:0];
      ADDR_KNEE_SPAN: set.knee_span = data[12:0];
      ADDR_KNEE_CURVE: set.knee_curve = data[13:0];
      ADDR_K_Y_R: set.k_y_r = data[13:0];
      ADDR_K_Y_G: set.k_y_g = data[13:0];
      ADDR_K_Y_B: set.k_y_b = data[13:0];
      ADDR_K_CB: set.k_cb = data[13:0];
      ADDR_K_CR: set.k_cr = data[13:0];
      default: ;
    endcase
    if (address >= ADDR_VINTERP && address < ADDR_VINTERP + 64) begin
      index = (address - ADDR_VINTERP) / 4;
      set.vinterp[index / 4][index % 4] = data[13:0];
    end
    if (address >= ADDR_DECIM_H && is_staged(address, taps))
      set.decim_h[(address - ADDR_DECIM_H) / 4] = data[13:0];
    return set;
  endfunction

  function automatic string register_name(input int address);
    /* verilator no_inline_task */
    case (address)
      ADDR_ID: return "ID";
      ADDR_CONTROL: return "CONTROL";
      ADDR_STATUS: return "STATUS";
      ADDR_PARAMS: return "PARAMS";
      ADDR_WIDTH: return "WIDTH";
      ADDR_LINES: return "LINES";
      ADDR_LEGALIZE: return "LEGALIZE";
      ADDR_KNEE_COUNT: return "KNEE_COUNT";
      ADDR_RECHECK_COUNT: return "RECHECK_COUNT";
      ADDR_FIELD_COUNT: return "FIELD_COUNT";
      ADDR_CLIP_COUNT: return "CLIP_COUNT";
      default: return $sformatf("0x%03h", address);
    endcase
  endfunction

  // RESET VALUES
  // Typed from the register table so that the shared package's copy is checked, not trusted.
  function automatic coeff_set_t reset_set(input int taps);
    /* verilator no_inline_task */
    coeff_set_t set;
    int half[12];
    set = '0;
    set.width = 12'd1920;
    set.lines = 11'd540;
    set.luma_gain = 14'd4096;
    set.chroma_m00 = 14'd4096;
    set.chroma_m11 = 14'd4096;
    set.k_r_cr = 14'd6306;
    set.k_g_cb = -14'sd750;
    set.k_g_cr = -14'sd1875;
    set.k_b_cb = 14'd7431;
    set.gamut_low = 10'd64;
    set.gamut_high = 10'd940;
    set.knee_start = 13'd3456;
    set.knee_span = 13'd1280;
    set.knee_curve = 14'd6554;
    set.k_y_r = 14'd871;
    set.k_y_g = 14'd2929;
    set.k_y_b = 14'd296;
    set.k_cb = 14'd2258;
    set.k_cr = 14'd2660;
    for (int p = 0; p < 4; p++) begin
      set.vinterp[p][0] = (p % 2 == 0) ? -14'sd96 : -14'sd288;
      set.vinterp[p][1] = (p % 2 == 0) ? 14'sd928 : 14'sd3552;
      set.vinterp[p][2] = (p % 2 == 0) ? 14'sd3552 : 14'sd928;
      set.vinterp[p][3] = (p % 2 == 0) ? -14'sd288 : -14'sd96;
    end
    case (taps)
      11: half = '{2048, 1165, 0, -148, 0, 7, 0, 0, 0, 0, 0, 0};
      13: half = '{2048, 1200, 0, -200, 0, 24, 0, 0, 0, 0, 0, 0};
      15: half = '{2048, 1223, 0, -241, 0, 45, 0, -3, 0, 0, 0, 0};
      17: half = '{2048, 1240, 0, -274, 0, 67, 0, -9, 0, 0, 0, 0};
      19: half = '{2050, 1252, 0, -300, 0, 89, 0, -19, 0, 1, 0, 0};
      21: half = '{2048, 1261, 0, -320, 0, 108, 0, -30, 0, 5, 0, 0};
      default: half = '{2048, 1267, 0, -336, 0, 125, 0, -41, 0, 10, 0, -1};
    endcase
    for (int k = 0; k < 12; k++) set.decim_h[k] = 14'(half[k]);
    return set;
  endfunction

  // latency from the stage table: 35 + (T-1)/2 + ceil((T+1)/6)
  function automatic int expected_latency(input int taps);
    return 35 + (taps - 1) / 2 + (taps + 1 + 5) / 6;
  endfunction

  // COEFFICIENT SETS
  function automatic coeff_set_t set_geometry(input coeff_set_t set, input int width, input int lines);
    /* verilator no_inline_task */
    set.width = 12'(width);
    set.lines = 11'(lines);
    return set;
  endfunction

  // CELL PROBES
  // Filled only in a build that binds the probes into the kit's clock gate
  // and SRAM cells. The bench then checks clock gating and SRAM enables.
  typedef struct packed {
    logic        men;
    logic        wen;
    logic        ren;
    logic [8:0]  addr;
    logic [63:0] din;
    logic        bist_en;
    logic        bist_men;
  } macro_pins_t;

  string gate_paths[$];
  logic gate_open[$];              // GATE or SCE
  int unsigned gate_edges[$];      // rising edges of GCLK
  string macro_paths[$];
  macro_pins_t macro_pins[$];

  function automatic int probe_gate(input string path);
    gate_paths.push_back(path);
    gate_open.push_back(1'bx);
    gate_edges.push_back(0);
    return gate_paths.size() - 1;
  endfunction

  function automatic void gate_seen(input int index, input logic open);
    gate_open[index] = open;
  endfunction

  function automatic void gate_clocked(input int index);
    gate_edges[index]++;
  endfunction

  function automatic int probe_macro(input string path);
    macro_paths.push_back(path);
    macro_pins.push_back('x);
    return macro_paths.size() - 1;
  endfunction

  function automatic void macro_seen(input int index, input macro_pins_t pins);
    macro_pins[index] = pins;
  endfunction

  // FIELD RECORD
  typedef enum int {CHROMA_EARLY, CHROMA_LATE} chroma_timing_t;

  class video_field;
    int serial;
    int width;
    int lines;
    int identity;                    // vin_*_field
    int luma[];                      // lines x width codes
    int cb[];                        // chroma lines x width/2 codes
    int cr[];

    // stimulus timing
    int luma_lines_sent;             // fewer than lines for a field cut short by a reset
    int chroma_lines_sent;
    int luma_gap_after[];            // idle cycles after each pixel inside a line
    int line_gap;                    // idle cycles between lines
    int field_gap;                   // idle cycles before the field-start pixel
    int unflagged_line;              // line sent without vin_y_line_start, or -1
    bit stray_pixel;                 // a pixel without field start is offered ahead of the field
    int chroma_junk;                 // pairs without field start ahead of the field
    chroma_timing_t chroma_timing;
    int chroma_gap_after[];          // idle cycles after each pair

    // expectation, fixed when the field-start pixel is accepted
    bit expected;
    coeff_set_t set;
    logic [1:0] legalize;            // LEGALIZE of the set
    bit either;                      // a second set is allowed as a whole
    coeff_set_t other_set;
    logic [1:0] other_legalize;
    logic [19:0] video[];
    logic [19:0] other_video[];
    int knee_count;
    int recheck_count;
    int clip_count;
    int other_knee_count;
    int other_recheck_count;
    int other_clip_count;
    bit matches_set;
    bit matches_other;
    int field_number;                // FIELD_COUNT after this field

    // progress
    bit started;
    longint start_cycle;
    int lines_done;
    longint line_done_cycle[];
    real last_accept_ns;
    int chroma_pairs_done[];
    longint chroma_start_cycle[];
    longint chroma_done_cycle[];
    int outputs_seen;
    bit outputs_done;
    bit complete;

    // sent_lines below lines gives a field cut short by a reset: only its first lines are
    // sent, with the chroma lines that they read
    function new(input int serial, input int width, input int lines, input int identity, input int sent_lines);
      int chroma_last;
      this.serial = serial;
      this.width = width;
      this.lines = lines;
      this.identity = identity;
      luma_lines_sent = (sent_lines > 0 && sent_lines < lines) ? sent_lines : lines;
      chroma_last = (luma_lines_sent - 1) / 2 + 1 + (luma_lines_sent - 1) % 2;
      chroma_lines_sent = (luma_lines_sent == lines || chroma_last >= lines / 2 - 1) ? lines / 2 : chroma_last + 1;
      luma = new[luma_lines_sent * width];
      cb = new[chroma_lines_sent * width / 2];
      cr = new[chroma_lines_sent * width / 2];
      luma_gap_after = new[luma_lines_sent * width];
      chroma_gap_after = new[chroma_lines_sent * width / 2];
      foreach (luma_gap_after[index]) luma_gap_after[index] = 0;
      foreach (chroma_gap_after[index]) chroma_gap_after[index] = 0;
      line_gap = 0;
      field_gap = 0;
      unflagged_line = -1;
      stray_pixel = 0;
      chroma_junk = 0;
      chroma_timing = CHROMA_EARLY;
      expected = 0;
      legalize = 2'b00;
      either = 0;
      other_legalize = 2'b00;
      knee_count = 0;
      recheck_count = 0;
      clip_count = 0;
      other_knee_count = 0;
      other_recheck_count = 0;
      other_clip_count = 0;
      matches_set = 1;
      matches_other = 1;
      field_number = 0;
      started = 0;
      start_cycle = 0;
      lines_done = 0;
      line_done_cycle = new[lines];
      last_accept_ns = 0.0;
      chroma_pairs_done = new[lines / 2];
      chroma_start_cycle = new[lines / 2];
      chroma_done_cycle = new[lines / 2];
      foreach (line_done_cycle[n]) line_done_cycle[n] = -1;
      foreach (chroma_pairs_done[j]) begin
        chroma_pairs_done[j] = 0;
        chroma_start_cycle[j] = -1;
        chroma_done_cycle[j] = -1;
      end
      outputs_seen = 0;
      outputs_done = 0;
      complete = 0;
    endfunction

    function int pixels_sent();
      return luma_lines_sent * width;
    endfunction

    // chroma line that luma line n needs complete before it starts
    function int chroma_needed(input int n);
      int j;
      j = n / 2 + 1 + n % 2;
      return (j < lines / 2 - 1) ? j : lines / 2 - 1;
    endfunction
  endclass

  // STIMULUS
  // An own generator keeps the stimulus the same in every simulator and from every start
  // state. Its users are methods, which the simulator keeps out of line.
  class stimulus_source;
    int unsigned state;

    function new(input int seed);
      state = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
      if (state == 0) state = 1;
    endfunction

    function int unsigned word();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    // uniform in low .. high
    function int range(input int low, input int high);
      return low + int'(word() % 32'(high - low + 1));
    endfunction

    function bit percent(input int chance);
      return range(0, 99) < chance;
    endfunction

    function logic [13:0] nudge(input logic [13:0] value, input int spread);
      return 14'(int'($signed(value)) + range(-spread, spread));
    endfunction

    // a set that differs from the given one in every register but the geometry
    function coeff_set_t set_variant(input coeff_set_t set, input int taps);
      set.luma_gain = 14'(int'($signed(set.luma_gain)) + range(60, 400));
      set.luma_offset = 11'(int'($signed(set.luma_offset)) + range(3, 30));
      set.chroma_m00 = 14'(int'($signed(set.chroma_m00)) - range(100, 500));
      set.chroma_m01 = 14'(int'($signed(set.chroma_m01)) + range(100, 900));
      set.chroma_m10 = 14'(int'($signed(set.chroma_m10)) - range(100, 900));
      set.chroma_m11 = 14'(int'($signed(set.chroma_m11)) + range(50, 300));
      set.k_r_cr = 14'(int'($signed(set.k_r_cr)) + range(40, 200));
      set.k_g_cb = 14'(int'($signed(set.k_g_cb)) - range(40, 200));
      set.k_g_cr = 14'(int'($signed(set.k_g_cr)) + range(40, 200));
      set.k_b_cb = 14'(int'($signed(set.k_b_cb)) - range(40, 200));
      set.gamut_low = 10'(int'(set.gamut_low) + range(8, 40));
      set.gamut_high = 10'(int'(set.gamut_high) - range(8, 40));
      set.knee_start = 13'(int'(set.knee_start) - range(64, 256));
      set.knee_span = 13'(int'(set.knee_span) + range(64, 256));
      set.knee_curve = 14'(int'($signed(set.knee_curve)) - range(200, 800));
      set.k_y_r = 14'(int'($signed(set.k_y_r)) + range(10, 60));
      set.k_y_g = 14'(int'($signed(set.k_y_g)) - range(10, 60));
      set.k_y_b = 14'(int'($signed(set.k_y_b)) + range(10, 60));
      set.k_cb = 14'(int'($signed(set.k_cb)) + range(20, 200));
      set.k_cr = 14'(int'($signed(set.k_cr)) - range(20, 200));
      for (int p = 0; p < 4; p++)
        for (int k = 0; k < 4; k++) set.vinterp[p][k] = 14'(int'($signed(set.vinterp[p][k])) + range(20, 200));
      for (int k = 0; k <= (taps - 1) / 2; k++) set.decim_h[k] = 14'(int'($signed(set.decim_h[k])) + range(5, 60));
      return set;
    endfunction

    // from mild changes to values over the whole coefficient range
    function coeff_set_t set_random(input coeff_set_t set, input int taps, input bit wild);
      int spread;
      spread = wild ? 8191 : 600;
      set.luma_gain = nudge(set.luma_gain, spread);
      set.luma_offset = 11'(range(wild ? -1024 : -60, wild ? 1023 : 60));
      set.chroma_m00 = nudge(set.chroma_m00, spread);
      set.chroma_m01 = nudge(set.chroma_m01, spread);
      set.chroma_m10 = nudge(set.chroma_m10, spread);
      set.chroma_m11 = nudge(set.chroma_m11, spread);
      set.k_r_cr = nudge(set.k_r_cr, spread / 2);
      set.k_g_cb = nudge(set.k_g_cb, spread / 2);
      set.k_g_cr = nudge(set.k_g_cr, spread / 2);
      set.k_b_cb = nudge(set.k_b_cb, spread / 2);
      set.gamut_low = 10'(range(0, wild ? 1023 : 128));
      set.gamut_high = 10'(range(wild ? 0 : 800, 1023));
      set.knee_start = 13'(range(2048, 5000));
      set.knee_span = 13'(range(0, wild ? 8191 : 2048));
      set.knee_curve = nudge(set.knee_curve, spread);
      set.k_y_r = nudge(set.k_y_r, spread / 4);
      set.k_y_g = nudge(set.k_y_g, spread / 4);
      set.k_y_b = nudge(set.k_y_b, spread / 4);
      set.k_cb = nudge(set.k_cb, spread / 2);
      set.k_cr = nudge(set.k_cr, spread / 2);
      for (int p = 0; p < 4; p++)
        for (int k = 0; k < 4; k++) set.vinterp[p][k] = nudge(set.vinterp[p][k], spread);
      for (int k = 0; k <= (taps - 1) / 2; k++) set.decim_h[k] = nudge(set.decim_h[k], wild ? 4096 : 300);
      return set;
    endfunction

    // gaps of 1 to 5 cycles inside luma lines, never after the last pixel of a line
    function void add_gaps(video_field f, input int luma_percent, input int chroma_percent);
      foreach (f.luma_gap_after[index])
        f.luma_gap_after[index] = (index % f.width != f.width - 1 && percent(luma_percent)) ? range(1, 5) : 0;
      foreach (f.chroma_gap_after[index])
        f.chroma_gap_after[index] = percent(chroma_percent) ? range(1, 8) : 0;
    endfunction

    function int clamp_code(input int value);
      return (value < 0) ? 0 : (value > 1023) ? 1023 : value;
    endfunction

    // smooth ramps with noise and a few saturated patches
    function void fill_natural(video_field f, input int percent_saturated);
      int pairs;
      int cb_base;
      int cr_base;
      int patch_cb;
      int patch_cr;
      pairs = f.width / 2;
      cb_base = range(380, 640);
      cr_base = range(380, 640);
      foreach (f.luma[index]) begin
        int x;
        int n;
        x = index % f.width;
        n = index / f.width;
        f.luma[index] = clamp_code(80 + (x * 820) / f.width + 9 * n + range(-12, 12));
      end
      foreach (f.cb[index]) begin
        int i;
        int j;
        i = index % pairs;
        j = index / pairs;
        f.cb[index] = clamp_code(cb_base + (i * 160) / pairs - 80 + 6 * j + range(-6, 6));
        f.cr[index] = clamp_code(cr_base + 70 - (i * 140) / pairs + range(-6, 6));
      end
      for (int patch = 0; patch < f.width / 64; patch++) begin
        if (percent(percent_saturated)) begin
          int first;
          int last;
          first = range(0, pairs - 8);
          last = first + range(4, 24);
          patch_cb = percent(50) ? range(0, 120) : range(900, 1023);
          patch_cr = percent(50) ? range(0, 120) : range(900, 1023);
          for (int j = 0; j < f.chroma_lines_sent; j++)
            for (int i = first; i <= last && i < pairs; i++) begin
              f.cb[j * pairs + i] = patch_cb;
              f.cr[j * pairs + i] = patch_cr;
            end
        end
      end
    endfunction

    // the first pixels of the field at codes 0 and 1023, past both luma clip limits
    function void add_clipped(video_field f, input int count);
      for (int index = 0; index < count && index < f.luma.size(); index++) f.luma[index] = (index % 2 == 0) ? 0 : 1023;
    endfunction

    function void fill_random(video_field f);
      foreach (f.luma[index]) f.luma[index] = range(0, 1023);
      foreach (f.cb[index]) begin
        f.cb[index] = range(0, 1023);
        f.cr[index] = range(0, 1023);
      end
    endfunction

    // luma codes 0 to 1023 in order, then in reverse, with neutral chroma
    function void fill_gray_ramp(video_field f);
      foreach (f.luma[index]) f.luma[index] = ((index / 1024) % 2 == 0) ? index % 1024 : 1023 - index % 1024;
      foreach (f.cb[index]) begin
        f.cb[index] = 512;
        f.cr[index] = 512;
      end
    endfunction

    // each case as a patch of 16 pairs, the same on every line
    function void fill_cases(video_field f, input logic [29:0] cases[$], input int first_case);
      int pairs;
      pairs = f.width / 2;
      foreach (f.luma[index]) begin
        int which;
        which = (first_case + (index % f.width) / 32) % cases.size();
        f.luma[index] = int'(cases[which][29:20]);
      end
      foreach (f.cb[index]) begin
        int which;
        which = (first_case + (index % pairs) / 16) % cases.size();
        f.cb[index] = int'(cases[which][19:10]);
        f.cr[index] = int'(cases[which][9:0]);
      end
    endfunction
  endclass

  // SATURATION VARIANTS
  // Each variant changes one saturation of the specification and takes every other step from
  // the model, so that a field can count the samples that such a fault would move.
  typedef enum int {WRONG_LOW_COMPARE, G_EXCURSION_2047} saturation_variant_t;

  // SAT with its low compare inverted: in-range values go to -2048, values below -2048 keep 12 bits
  function automatic int wrong_low_compare(input int value);
    if (value > SAMPLE_MAX) return SAMPLE_MAX;
    if (!(value < SAMPLE_MIN)) return SAMPLE_MIN;
    return int'($signed(12'(value)));
  endfunction

  // back matrix with a wrong SAT(B - Y) and SAT(R - Y) where the luma sum saturates
  function automatic void rgb_to_ycc_variant(input int rgb[3], input coeff_set_t set,
                                             output int y, output int cb, output int cr);
    int sum;
    rgb_to_ycc(rgb, set, y, cb, cr);
    sum = product(rgb[0], coeff(set.k_y_r)) + product(rgb[1], coeff(set.k_y_g)) + product(rgb[2], coeff(set.k_y_b));
    if (sum >= SAMPLE_MIN && sum <= SAMPLE_MAX) return;
    cb = sat(product(wrong_low_compare(rgb[2] - y), coeff(set.k_cb)));
    cr = sat(product(wrong_low_compare(rgb[0] - y), coeff(set.k_cr)));
  endfunction

  // the re-check's limit with a G excursion below -2048 taken as a = 2047
  function automatic int recheck_limit_variant(input int y, input int cb, input int cr, input coeff_set_t set);
    int rgb[3];
    int s;
    ycc_to_rgb(y, cb, cr, set, rgb);
    if (rgb[1] - y >= SAMPLE_MIN) return recheck_limit(y, cb, cr, set);
    s = min3(component_scale(y, rgb[0], set), ratio(headroom(y, SAMPLE_MIN, set), SAMPLE_MAX),
             component_scale(y, rgb[2], set));
    return (s < UNITY) ? s : UNITY;
  endfunction

  // video of a field under the variant, step by step as in model_line
  function automatic void variant_field(input coeff_set_t set, input legalize_t legalize, input int taps,
                                        input int field, input int luma[], input int cb_lines[], input int cr_lines[],
                                        input saturation_variant_t variant, output logic [19:0] video[]);
    /* verilator no_inline_task */
    int width;
    int pairs;
    int chroma_lines;
    int cb_taps[4];
    int cr_taps[4];
    int cb_p[];
    int cr_p[];
    int y_back[];
    int cb_back[];
    int cr_back[];
    int cb_d[];
    int cr_d[];
    int limit[];
    int rgb[3];
    int bent[3];

    width = int'(set.width);
    pairs = width / 2;
    chroma_lines = int'(set.lines) / 2;
    cb_p = new[pairs];
    cr_p = new[pairs];
    y_back = new[width];
    cb_back = new[width];
    cr_back = new[width];
    cb_d = new[pairs];
    cr_d = new[pairs];
    limit = new[width];
    video = new[luma.size()];

    for (int line = 0; line < luma.size() / width; line++) begin
      // chroma up to the proc amp
      for (int i = 0; i < pairs; i++) begin
        for (int k = 0; k < 4; k++) begin
          cb_taps[k] = cb_lines[chroma_tap_line(line, k, chroma_lines) * pairs + i] - 512;
          cr_taps[k] = cr_lines[chroma_tap_line(line, k, chroma_lines) * pairs + i] - 512;
        end
        procamp_chroma(vinterp(cb_taps, 2 * field + line % 2, set), vinterp(cr_taps, 2 * field + line % 2, set),
                       set, cb_p[i], cr_p[i]);
      end

      // color matrix, knee and back matrix
      for (int j = 0; j < width; j++) begin
        int y_p;
        y_p = procamp_luma(luma[line * width + j], set);
        ycc_to_rgb(y_p, rebuild(cb_p, j), rebuild(cr_p, j), set, rgb);
        void'(knee(y_p, rgb, set, legalize.knee_bypass, bent));
        if (variant == WRONG_LOW_COMPARE) rgb_to_ycc_variant(bent, set, y_back[j], cb_back[j], cr_back[j]);
        else rgb_to_ycc(bent, set, y_back[j], cb_back[j], cr_back[j]);
      end

      // decimation and re-check
      for (int i = 0; i < pairs; i++) begin
        cb_d[i] = decimate(cb_back, 2 * i, set, taps);
        cr_d[i] = decimate(cr_back, 2 * i, set, taps);
      end
      for (int j = 0; j < width; j++)
        limit[j] = (variant == G_EXCURSION_2047) ? recheck_limit_variant(y_back[j], rebuild(cb_d, j), rebuild(cr_d, j), set)
                                                 : recheck_limit(y_back[j], rebuild(cb_d, j), rebuild(cr_d, j), set);
      for (int i = 0; i < pairs; i++) begin
        int g;
        g = min3((i > 0) ? limit[2 * i - 1] : UNITY, limit[2 * i], limit[2 * i + 1]);
        if (legalize.recheck_bypass) g = UNITY;
        video[line * width + 2 * i] = output_word(y_back[2 * i], scale_chroma(cb_d[i], g));
        video[line * width + 2 * i + 1] = output_word(y_back[2 * i + 1], scale_chroma(cr_d[i], g));
      end
    end
  endfunction

  function automatic int chroma_differences(input logic [19:0] video[], input logic [19:0] other[]);
    int count;
    count = 0;
    foreach (video[index]) if (video[index][9:0] != other[index][9:0]) count++;
    return count;
  endfunction

endpackage
