// Self-checking top-level testbench, written from the specification and the interface notes.
`timescale 1ns/1ps

module mugwort_gl_tb;

  import mg_pkg::*;
  import mg_model_pkg::*;
  import mg_tb_pkg::*;

  // CLOCKS
  localparam real FAB_PERIOD_NS = 16.667;
  localparam real FAB_PHASE_NS = 3.1;

  real pix_period_ns = 8.333;
  logic clk_pix = 1'b0;
  logic clk_fab = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", pix_period_ns)) pix_period_ns = 8.333;
    forever #(pix_period_ns / 2.0) clk_pix = ~clk_pix;
  end

  initial begin
    #(FAB_PHASE_NS);
    forever #(FAB_PERIOD_NS / 2.0) clk_fab = ~clk_fab;
  end

  // DESIGN
  logic rst_pix_n = 1'b0;
  logic rst_fab_n = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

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
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;

  logic bist_en = 1'b0;
  logic [4:0] bist_select = '0;
  logic bist_write = 1'b0;
  logic bist_read = 1'b0;
  logic [8:0] bist_addr = '0;
  logic [63:0] bist_data_in = '0;
  logic [63:0] bist_mask = '0;
  wire [63:0] bist_data_out;

  // The slave is alone on its bus, so the bus ready is its own.
  assign ahb_hready = ahb_hreadyout;

  mugwort_gl dut (
    .clk_pix(clk_pix),
    .clk_fab(clk_fab),
    .rst_pix_n(rst_pix_n),
    .rst_fab_n(rst_fab_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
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
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .bist_en(bist_en),
    .bist_select(bist_select),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_addr(bist_addr),
    .bist_data_in(bist_data_in),
    .bist_mask(bist_mask),
    .bist_data_out(bist_data_out)
  );

  // VERDICT
  longint pix_cycle = 0;           // falling edges of clk_pix seen
  int error_count = 0;
  string test_name = "";

  // a run ends soon after its first error, so that a fault costs no more than a few lines
  longint abort_cycle = -1;

  function automatic void fail(input string message);
    if (abort_cycle < 0) abort_cycle = pix_cycle + 2000;
    error_count++;
    if (error_count <= 12) $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (error_count == 12) begin
      $display("BENCH FAIL: %s: too many errors", test_name);
      $finish;
    end
  endfunction

  stimulus_source stimulus = new(1);

  // COEFFICIENT SETS AND SIZES
  int taps = 15;
  int latency = 45;
  coeff_set_t staged_set;          // as the staged registers hold it
  coeff_set_t active_set;          // as the pixel domain will use it for the next field
  coeff_set_t armed_set;           // taken at the end of the field in progress
  bit commit_armed = 1'b0;
  coeff_set_t either_set;          // the next field may use this set instead, as a whole
  bit either_armed = 1'b0;
  legalize_t staged_legalize = '0; // LEGALIZE, kept beside each of the sets above
  legalize_t active_legalize = '0;
  legalize_t armed_legalize = '0;
  legalize_t either_legalize = '0;

  // FIELDS AND STREAMS
  video_field fields[$];
  int luma_allowed = 0;            // fields below this index may be sent
  int chroma_allowed = 0;
  longint stream_release_cycle = 0; // no field starts on either stream before this cycle
  int reset_base = 0;              // first field after the last pixel reset
  int luma_field = 0;                // field of the luma driver
  int chroma_field = 0;
  int luma_started = -1;           // last field whose field-start pixel was accepted
  int fields_completed = 0;        // FIELD_COUNT as the next snapshot will carry it

  int luma_line = 0;
  int luma_pixel = 0;
  int luma_gap = 0;
  int luma_wait = 0;
  bit field_gap_taken = 1'b0;
  bit stray_sent = 1'b0;
  bit mid_line = 1'b0;
  longint last_field_pixel_cycle = -1000;

  int chroma_line = 0;
  int chroma_pair = 0;
  int chroma_wait = 0;
  int chroma_junk_sent = 0;
  int chroma_current_field = -1;     // line whose start pair was accepted last
  int chroma_current_line = 0;
  longint chroma_free_cycle = -1;  // first cycle in which its slot was free by the window rule
  bit chroma_stall_reported = 1'b0;
  longint luma_free_cycle = -1;    // first cycle in which the next luma line had its chroma
  bit luma_stall_reported = 1'b0;

  // A ready output held low longer than this while the rules allow the transfer is a fault.
  localparam int READY_SLACK = 24;

  // ADVANCE AND LATENCY
  // A pixel accepted in cycle c that leaves in cycle e has latency 1 plus the advancing
  // cycles in c+1 .. e-1, and the pipeline must have advanced in cycle e-1.
  typedef struct {
    int serial;
    int index;
    longint cycle;
    longint advances;
  } accepted_t;

  accepted_t in_flight[$];
  bit pix_judging = 1'b0;
  bit pix_in_reset = 1'b0;
  bit advance_next = 1'b1;
  bit advance_now = 1'b1;
  bit advance_prev = 1'b1;
  longint advance_total = 0;
  bit bist_prev = 1'b0;
  int bist_high = 0;               // falling edges in a row with bist_en high
  bit held_known = 1'b0;
  logic [22:0] held_output;

  int latency_min = 1 << 30;
  int latency_max = -1;
  int latency_errors = 0;
  longint luma_accepted = 0;
  longint first_accept_cycle = -1;
  longint last_accept_cycle = -1;
  real last_pixel_ns = 0.0;

  // PROBED CELLS
  // Where the probes are bound, the coarse gate of each unit and the five
  // SRAMs are found by their instance paths.
  localparam int COARSE_GATES = 11;
  localparam int SLOTS = 5;
  string coarse_names[COARSE_GATES] = '{"u_gate_vinterp", "u_gate_procamp", "u_gate_hinterp", "u_gate_ycc_to_rgb",
                                        "u_gate_knee", "u_gate_rgb_to_ycc", "u_gate_decimate", "u_gate_recheck",
                                        "u_gate_output", "u_line_store.u_gate_read", "u_line_store.u_gate_write"};
  int coarse_index[COARSE_GATES];
  int macro_index[SLOTS];
  bit probes_on = 1'b0;
  bit idle_watch = 1'b0;
  bit coarse_reported[COARSE_GATES];
  int unsigned idle_edges[$];

  // LINE-STORE SCHEDULE
  // Pixel 4w of a luma line reads word w of every SRAM not written in the
  // same cycle, in the advancing cycle in which it leaves the read request
  // stage. The second pair of a word is written in the cycle after it is
  // accepted, into the slot of its chroma line, and the slots follow S0 to
  // S4 in turn. The slot of the first line after a pixel reset is not fixed
  // by the specification, so the bench takes it from the first write.
  typedef struct {
    longint advances;
    int word;
  } read_due_t;

  typedef struct {
    bit due;
    int slot;
    int word;
    logic [63:0] data;
  } write_due_t;

  read_due_t reads_due[$];
  write_due_t write_due = '{1'b0, 0, 0, '0};
  write_due_t write_following = '{1'b0, 0, 0, '0};
  int line_slot = -1;
  bit bist_registered = 1'b0;      // bist_en as the line store's registered copies hold it
  bit bist_settled = 1'b0;
  int macro_errors = 0;

  // PIXEL-DOMAIN ENGINE
  // All stream inputs are driven and all outputs sampled at the falling edge of clk_pix,
  // so the design sees stable values at every rising edge, gated clocks included.
  always @(negedge clk_pix) begin
    pix_cycle++;
    if (abort_cycle >= 0 && pix_cycle >= abort_cycle) begin
      $display("BENCH FAIL: %s: %0d errors", test_name, error_count);
      $finish;
    end
    if (!rst_pix_n) begin
      if (!pix_in_reset) pixel_reset_begin();
      pix_in_reset = 1'b1;
      if (pix_judging) begin
        if (vin_y_ready !== 1'b0 || vin_c_ready !== 1'b0) fail("a ready output is not low while rst_pix_n is low");
        if (vout_valid !== 1'b0) fail("vout_valid is not low while rst_pix_n is low");
        check_macros();
      end
      drive_luma(1'b0);
      drive_chroma(1'b0);
    end else begin
      if (pix_in_reset) begin
        pix_in_reset = 1'b0;
        pix_judging = 1'b1;
        held_known = 1'b0;
      end
      advance_prev = advance_now;
      advance_now = advance_next;
      advance_total += advance_now;
      if (pix_judging) begin
        check_outputs();
        check_readies();
        check_macros();
        if (idle_watch) check_coarse_gates();
      end
      drive_luma(vin_y_ready === 1'b1);
      drive_chroma(vin_c_ready === 1'b1);
    end
    write_due = write_following;
    write_following.due = 1'b0;
    bist_settled = bist_registered;
    bist_registered = rst_pix_n && bist_en;
    bist_prev = bist_en;
    bist_high = bist_en ? bist_high + 1 : 0;
  end

  function automatic void pixel_reset_begin();
    in_flight.delete();
    reset_base = fields.size();
    luma_field = reset_base;
    chroma_field = reset_base;
    luma_started = reset_base - 1;
    fields_completed = 0;
    luma_line = 0;
    luma_pixel = 0;
    luma_gap = 0;
    luma_wait = 0;
    field_gap_taken = 1'b0;
    stray_sent = 1'b0;
    mid_line = 1'b0;
    advance_next = 1'b1;
    last_field_pixel_cycle = -1000;
    chroma_line = 0;
    chroma_pair = 0;
    chroma_wait = 0;
    chroma_junk_sent = 0;
    chroma_current_field = -1;
    chroma_free_cycle = -1;
    luma_free_cycle = -1;
    commit_armed = 1'b0;
    either_armed = 1'b0;
    active_set = reset_set(taps);
    active_legalize = '0;
    reads_due.delete();
    write_due.due = 1'b0;
    write_following.due = 1'b0;
    line_slot = -1;
  endfunction

  // SRAM AND GATE CHECKS
  task automatic find_probes();
    bit required;
    string dut_path;
    required = $test$plusargs("probes");
    if (gate_paths.size() == 0 && macro_paths.size() == 0) begin
      if (required) fail("+probes is given, but no clock gate or SRAM cell reports to the bench");
      return;
    end
    dut_path = "mugwort_gl_tb.dut.";
    foreach (coarse_index[u]) begin
      coarse_index[u] = -1;
      foreach (gate_paths[k])
        if (gate_paths[k] == {dut_path, coarse_names[u], ".u_cell.u_probe"}) coarse_index[u] = k;
      if (coarse_index[u] < 0) fail($sformatf("no probe on the coarse clock gate %s", coarse_names[u]));
    end
    foreach (macro_index[slot]) begin
      macro_index[slot] = -1;
      foreach (macro_paths[k])
        if (macro_paths[k] == $sformatf("%su_line_store.g_slot[%0d].u_sram.u_macro.u_probe", dut_path, slot))
          macro_index[slot] = k;
      if (macro_index[slot] < 0) fail($sformatf("no probe on SRAM S%0d", slot));
    end
    if (error_count != 0) return;
    probes_on = 1'b1;
    $display("probes: %0d clock gates and %0d SRAMs report to the bench", gate_paths.size(), macro_paths.size());
  endtask

  function automatic void check_macros();
    bit read_now;
    int read_word;
    bit hold;
    longint stage;
    int written;
    macro_pins_t pins;
    macro_pins_t expected;
    if (!probes_on) return;

    // the read of this cycle, if the pixel at the head of the list leaves the request stage now
    read_now = 1'b0;
    read_word = 0;
    if (reads_due.size() > 0) begin
      stage = advance_total - advance_now - reads_due[0].advances;
      if (stage > 1) fail("bench: the line-store schedule passed a read");
      if (stage == 1 && advance_now) begin
        read_now = 1'b1;
        read_word = reads_due[0].word;
        void'(reads_due.pop_front());
      end
    end

    // the first write after a pixel reset names the slot of its line
    if (write_due.due && write_due.slot < 0) begin
      written = 0;
      for (int slot = 0; slot < SLOTS; slot++)
        if (macro_pins[macro_index[slot]].wen === 1'b1) begin
          written++;
          write_due.slot = slot;
        end
      if (written != 1) fail($sformatf("%0d SRAMs written by the first word after a pixel reset, not one", written));
      line_slot = write_due.slot;
    end

    // A_MEN and A_BIST_MEN are low around each change of the registered bist_en
    hold = (bist_en !== bist_registered) || (bist_registered != bist_settled);
    for (int slot = 0; slot < SLOTS; slot++) begin
      pins = macro_pins[macro_index[slot]];
      expected = 'x;
      expected.wen = write_due.due && write_due.slot == slot;
      expected.ren = read_now && !expected.wen;
      expected.men = (expected.wen || expected.ren) && !hold && scan_mode !== 1'b1;
      expected.bist_en = bist_registered;
      expected.bist_men = bist_select[slot] && !hold && scan_mode !== 1'b1;
      if ({pins.men, pins.wen, pins.ren, pins.bist_en, pins.bist_men}
          !== {expected.men, expected.wen, expected.ren, expected.bist_en, expected.bist_men}) begin
        macro_errors++;
        if (macro_errors <= 4)
          fail($sformatf("S%0d: A_MEN A_WEN A_REN A_BIST_EN A_BIST_MEN are %b%b%b %b%b, expected %b%b%b %b%b",
                         slot, pins.men, pins.wen, pins.ren, pins.bist_en, pins.bist_men,
                         expected.men, expected.wen, expected.ren, expected.bist_en, expected.bist_men));
      end else if (expected.ren && pins.addr !== 9'(read_word)) begin
        macro_errors++;
        if (macro_errors <= 4) fail($sformatf("S%0d read at address %0d, expected word %0d", slot, pins.addr, read_word));
      end else if (expected.wen && (pins.addr !== 9'(write_due.word) || pins.din !== write_due.data)) begin
        macro_errors++;
        if (macro_errors <= 4)
          fail($sformatf("S%0d written with %016h at address %0d, expected %016h at word %0d",
                         slot, pins.din, pins.addr, write_due.data, write_due.word));
      end
    end
  endfunction

  function automatic void check_coarse_gates();
    for (int u = 0; u < COARSE_GATES; u++)
      if (gate_open[coarse_index[u]] !== 1'b0 && !coarse_reported[u]) begin
        coarse_reported[u] = 1'b1;
        fail($sformatf("coarse clock gate %s is open in the settled idle run", coarse_names[u]));
      end
  endfunction

  // every pixel-domain gate stays closed from here until idle_gates_end
  function automatic void idle_gates_begin();
    idle_edges = gate_edges;
    foreach (coarse_reported[u]) coarse_reported[u] = 1'b0;
    idle_watch = 1'b1;
  endfunction

  function automatic void idle_gates_end(input longint cycles);
    int opened;
    idle_watch = 1'b0;
    opened = 0;
    foreach (gate_paths[k])
      if (gate_edges[k] != idle_edges[k] && gate_paths[k].substr(0, 24) != "mugwort_gl_tb.dut.u_regs.") begin
        opened++;
        if (opened <= 4) fail($sformatf("%s clocked %0d times in the settled idle run", gate_paths[k], gate_edges[k] - idle_edges[k]));
      end
    $display("idle: %0d coarse gates closed and no pixel clock gate clocked for %0d cycles", COARSE_GATES, cycles);
  endfunction

  // OUTPUT CHECKS
  function automatic void check_outputs();
    logic [22:0] now;
    now = {vout_data, vout_line_start, vout_field_start, vout_field};
    if ($isunknown({vout_valid, vin_y_ready, vin_c_ready}))
      fail("X on vout_valid or a ready output");
    if (vout_valid === 1'b1) begin
      if ($isunknown(now)) fail("X on vout_data or an output flag with vout_valid high");
      if (!advance_prev) fail("vout_valid high in a frozen cycle");
      if (in_flight.size() == 0) fail($sformatf("vout_valid high with no pixel in flight (data %05h)", vout_data));
      else check_pixel(in_flight.pop_front(), now);
    end else if (held_known && now !== held_output) begin
      fail($sformatf("outputs changed while vout_valid is low: %06h to %06h", held_output, now));
    end
    held_output = now;
    held_known = 1'b1;
  endfunction

  function automatic void check_pixel(input accepted_t pixel, input logic [22:0] now);
    video_field f;
    int measured;
    int line;
    int column;
    logic [22:0] expected;
    logic [22:0] other;
    f = fields[pixel.serial];
    line = pixel.index / f.width;
    column = pixel.index % f.width;
    measured = 1 + int'(advance_total - advance_now - pixel.advances);
    if (measured < latency_min) latency_min = measured;
    if (measured > latency_max) latency_max = measured;
    if (measured != latency) begin
      latency_errors++;
      if (latency_errors <= 3)
        fail($sformatf("field %0d line %0d pixel %0d accepted in cycle %0d left after %0d advancing cycles, not %0d",
                       pixel.serial, line, column, pixel.cycle, measured, latency));
    end
    expected = {f.video[pixel.index], column == 0, pixel.index == 0, f.identity[0]};
    if (f.either) begin
      other = {f.other_video[pixel.index], column == 0, pixel.index == 0, f.identity[0]};
      if (now !== expected) f.matches_set = 1'b0;
      if (now !== other) f.matches_other = 1'b0;
      if (!f.matches_set && !f.matches_other && (now !== expected || now !== other))
        fail($sformatf("field %0d line %0d pixel %0d: {data,line,field start,field} %06h matches neither whole set (%06h or %06h)",
                       pixel.serial, line, column, now, expected, other));
    end else if (now !== expected) begin
      fail($sformatf("field %0d line %0d pixel %0d: {data,line,field start,field} expected %06h got %06h",
                     pixel.serial, line, column, expected, now));
    end
    if (now[22:13] < 10'd4 || now[22:13] > 10'd1019 || now[12:3] < 10'd4 || now[12:3] > 10'd1019)
      fail($sformatf("output code outside 4..1019: %05h", now[22:3]));
    f.outputs_seen++;
    if (f.outputs_seen == f.pixels_sent()) f.outputs_done = 1'b1;
  endfunction

  // READY CHECKS
  function automatic bit chroma_complete(input int serial, input int line);
    video_field f;
    if (serial < reset_base || serial >= fields.size()) return 1'b0;
    f = fields[serial];
    if (line > f.lines / 2 - 1) line = f.lines / 2 - 1;
    if (f.chroma_done_cycle[line] >= 0 && f.chroma_done_cycle[line] < pix_cycle) return 1'b1;
    if (line + 1 < f.lines / 2)
      return f.chroma_start_cycle[line + 1] >= 0 && f.chroma_start_cycle[line + 1] < pix_cycle;
    if (serial + 1 < fields.size())
      return fields[serial + 1].chroma_start_cycle[0] >= 0 && fields[serial + 1].chroma_start_cycle[0] < pix_cycle;
    return 1'b0;
  endfunction

  // whether the slot of chroma line j of a field can be free by the window rule
  function automatic bit slot_free(input int serial, input int j);
    int lines;
    int needed;
    if (serial == luma_started) begin
      if (j <= 4) return 1'b1;
      return fields[serial].lines_done >= 2 * j - 5;
    end
    if (serial == luma_started + 1) begin
      if (j >= 5) return 1'b0;
      if (luma_started < reset_base) return 1'b1;
      lines = fields[luma_started].lines;
      needed = (lines - 5 + 2 * j < lines) ? lines - 5 + 2 * j : lines;
      return fields[luma_started].lines_done >= needed;
    end
    return 1'b0;
  endfunction

  function automatic void check_readies();
    bit bist_on;
    bit incomplete;
    bit luma_waiting;
    int serial;
    int line;
    video_field f;
    bist_on = bist_en || bist_prev;
    // bist_en is first sampled one rising edge after the first falling edge that sees it,
    // and the readies are low from the second rising edge after that
    if (bist_en && bist_high >= 2 && (vin_y_ready || vin_c_ready)) fail("a ready output is high while bist_en is high");

    // chroma: the line start is held until its slot is free, then the line runs
    if (vin_c_ready && chroma_current_field >= 0 && !slot_free(chroma_current_field, chroma_current_line)) begin
      line = 0;
      if (luma_started >= reset_base) line = fields[luma_started].lines_done;
      fail($sformatf("vin_c_ready high for chroma line %0d of field %0d before its slot can be free (luma field %0d, %0d lines done)",
                     chroma_current_line, chroma_current_field, luma_started, line));
    end
    if (chroma_current_field >= 0) begin
      if (!slot_free(chroma_current_field, chroma_current_line)) chroma_free_cycle = -1;
      else if (chroma_free_cycle < 0) chroma_free_cycle = pix_cycle;
      if (vin_c_valid && !vin_c_ready && !bist_on && chroma_free_cycle >= 0
          && pix_cycle - chroma_free_cycle > READY_SLACK && !chroma_stall_reported) begin
        chroma_stall_reported = 1'b1;
        fail($sformatf("vin_c_ready held low %0d cycles after the slot of chroma line %0d of field %0d became free",
                       pix_cycle - chroma_free_cycle, chroma_current_line, chroma_current_field));
      end
    end
    if (!vin_c_ready && !bist_on && chroma_current_field >= 0) begin
      f = fields[chroma_current_field];
      if (f.chroma_pairs_done[chroma_current_line] >= 2 && f.chroma_pairs_done[chroma_current_line] < f.width / 2)
        fail($sformatf("vin_c_ready low inside chroma line %0d of field %0d", chroma_current_line, chroma_current_field));
    end

    // luma: high inside a line, low while a field drains, and a line start needs its chroma
    if (mid_line && !vin_y_ready && !bist_on) fail("vin_y_ready low inside a luma line");
    f = (luma_started >= reset_base) ? fields[luma_started] : null;
    luma_waiting = 1'b0;
    if (f != null) luma_waiting = !mid_line && f.lines_done > 0 && f.lines_done < f.luma_lines_sent;
    if (luma_waiting) begin
      if (!chroma_complete(luma_started, f.chroma_needed(f.lines_done))) luma_free_cycle = -1;
      else if (luma_free_cycle < 0) luma_free_cycle = pix_cycle;
      if (vin_y_valid && !vin_y_ready && !bist_on && luma_free_cycle >= 0
          && pix_cycle - luma_free_cycle > READY_SLACK && !luma_stall_reported) begin
        luma_stall_reported = 1'b1;
        fail($sformatf("vin_y_ready held low %0d cycles at the start of luma line %0d of field %0d with its chroma complete",
                       pix_cycle - luma_free_cycle, f.lines_done, luma_started));
      end
    end else luma_free_cycle = -1;
    if (vin_y_ready && !mid_line) begin
      if (pix_cycle <= last_field_pixel_cycle + latency) begin
        fail($sformatf("vin_y_ready high %0d cycles after the last pixel of a field, inside the drain of %0d cycles",
                       pix_cycle - last_field_pixel_cycle, latency));
      end else begin
        serial = luma_started + 1;
        line = 0;
        if (f != null) begin
          if (f.lines_done < f.lines) begin
            serial = luma_started;
            line = f.lines_done;
          end
        end
        if (serial >= fields.size()) incomplete = 1'b1;
        else incomplete = !chroma_complete(serial, fields[serial].chroma_needed(line));
        if (incomplete)
          fail($sformatf("vin_y_ready high at the start of luma line %0d of field %0d whose chroma lines are incomplete",
                         line, serial));
      end
    end
  endfunction

  // LUMA DRIVER
  function automatic void drive_luma(input bit ready);
    video_field f;
    bit offer;
    bit stray;
    bit accepted;
    bit mid_before;
    int index;
    offer = 1'b0;
    stray = 1'b0;
    accepted = 1'b0;
    mid_before = mid_line;
    f = null;
    if (luma_field < fields.size() && luma_field < luma_allowed && pix_cycle >= stream_release_cycle)
      f = fields[luma_field];
    if (f != null) begin
      if (luma_line == 0 && luma_pixel == 0 && !field_gap_taken) begin
        field_gap_taken = 1'b1;
        luma_wait = f.field_gap;
      end
      if (luma_wait > 0) luma_wait--;
      else if (luma_gap > 0) luma_gap--;
      else if (luma_line == 0 && luma_pixel == 0 && f.stray_pixel && !stray_sent) begin
        offer = 1'b1;
        stray = 1'b1;
      end else offer = 1'b1;
    end

    index = (f != null) ? luma_line * f.width + luma_pixel : 0;
    vin_y_valid = offer;
    if (offer && !stray) begin
      vin_y_data = 10'(f.luma[index]);
      vin_y_line_start = luma_pixel == 0 && luma_line != f.unflagged_line;
      vin_y_field_start = luma_pixel == 0 && luma_line == 0;
      vin_y_field = f.identity[0];
    end else begin
      // junk while idle, and a pixel without field start ahead of a field
      vin_y_data = 10'(pix_cycle * 37);
      vin_y_line_start = stray || pix_cycle[0];
      vin_y_field_start = !stray && pix_cycle[1];
      vin_y_field = pix_cycle[2];
    end

    if (offer && ready) begin
      accepted = 1'b1;
      if (stray) stray_sent = 1'b1;
      else luma_accept(f, index);
    end
    advance_next = !(mid_before && !accepted);
  endfunction

  function automatic void luma_accept(video_field f, input int index);
    if (index == 0) field_start_accepted(f);
    in_flight.push_back('{f.serial, index, pix_cycle, advance_total});
    if (luma_pixel % 4 == 0) reads_due.push_back('{advance_total, luma_pixel / 4});
    luma_accepted++;
    if (first_accept_cycle < 0) first_accept_cycle = pix_cycle;
    last_accept_cycle = pix_cycle;
    if (luma_pixel == 0) begin
      mid_line = 1'b1;
      luma_stall_reported = 1'b0;
    end
    luma_gap = f.luma_gap_after[index];
    luma_pixel++;
    if (luma_pixel == f.width) begin
      mid_line = 1'b0;
      luma_gap = 0;
      f.line_done_cycle[luma_line] = pix_cycle;
      f.lines_done++;
      luma_line++;
      luma_pixel = 0;
      luma_wait = f.line_gap;
      if (luma_line == f.luma_lines_sent) begin
        last_pixel_ns = $realtime;
        f.last_accept_ns = $realtime;
        if (luma_line == f.lines) begin
          f.complete = 1'b1;
          fields_completed++;
          f.field_number = fields_completed;
          last_field_pixel_cycle = pix_cycle;
        end
        luma_field++;
        luma_line = 0;
        luma_wait = 0;
        field_gap_taken = 1'b0;
        stray_sent = 1'b0;
      end
    end
  endfunction

  // the set of a field is fixed when its field-start pixel is accepted
  function automatic void field_start_accepted(video_field f);
    if (commit_armed) begin
      active_set = armed_set;
      active_legalize = armed_legalize;
      commit_armed = 1'b0;
    end
    f.started = 1'b1;
    f.start_cycle = pix_cycle;
    luma_started = f.serial;
    f.set = active_set;
    f.legalize = active_legalize;
    if (int'(active_set.width) != f.width || int'(active_set.lines) != f.lines)
      fail($sformatf("bench: field %0d is %0dx%0d but the active set is %0dx%0d",
                     f.serial, f.width, f.lines, active_set.width, active_set.lines));
    model_field(f.set, f.legalize, taps, f.identity, f.luma, f.cb, f.cr, f.video, f.knee_count, f.recheck_count,
                f.clip_count);
    if (either_armed) begin
      f.either = 1'b1;
      f.other_set = either_set;
      f.other_legalize = either_legalize;
      model_field(f.other_set, f.other_legalize, taps, f.identity, f.luma, f.cb, f.cr, f.other_video,
                  f.other_knee_count, f.other_recheck_count, f.other_clip_count);
      either_armed = 1'b0;
    end
    f.expected = 1'b1;
  endfunction

  // CHROMA DRIVER
  function automatic bit chroma_line_due(video_field f, input int j);
    if (f.chroma_timing == CHROMA_EARLY) return 1'b1;
    // late: line j just before luma line 2j-3, lines 0 and 1 just before the field start
    if (j <= 1) return luma_field == f.serial;
    return f.lines_done >= 2 * j - 3;
  endfunction

  function automatic void drive_chroma(input bit ready);
    video_field f;
    bit offer;
    bit junk;
    int index;
    offer = 1'b0;
    junk = 1'b0;
    f = null;
    // chroma runs at most one field ahead of luma
    if (chroma_field < fields.size() && chroma_field < chroma_allowed && chroma_field <= luma_started + 1
        && pix_cycle >= stream_release_cycle)
      f = fields[chroma_field];
    if (f != null) begin
      if (chroma_wait > 0) chroma_wait--;
      else if (chroma_line == 0 && chroma_pair == 0 && chroma_junk_sent < f.chroma_junk) begin
        offer = 1'b1;
        junk = 1'b1;
      end else if (chroma_line_due(f, chroma_line)) offer = 1'b1;
    end

    index = (f != null) ? chroma_line * (f.width / 2) + chroma_pair : 0;
    vin_c_valid = offer;
    if (offer && !junk) begin
      vin_c_data = {10'(f.cr[index]), 10'(f.cb[index])};
      vin_c_line_start = chroma_pair == 0;
      vin_c_field_start = chroma_pair == 0 && chroma_line == 0;
      vin_c_field = f.identity[0];
    end else begin
      vin_c_data = 20'(pix_cycle * 40503);
      vin_c_line_start = junk || pix_cycle[1];
      vin_c_field_start = !junk && pix_cycle[0];
      vin_c_field = pix_cycle[3];
    end

    if (offer && ready) begin
      if (junk) chroma_junk_sent++;
      else chroma_accept(f, index);
    end
  endfunction

  function automatic void chroma_accept(video_field f, input int index);
    if (chroma_pair == 0) begin
      chroma_free_cycle = -1;
      chroma_stall_reported = 1'b0;
      f.chroma_start_cycle[chroma_line] = pix_cycle;
      chroma_current_field = f.serial;
      chroma_current_line = chroma_line;
    end
    if (chroma_pair == 0 && line_slot >= 0) line_slot = (line_slot + 1) % SLOTS;
    if (chroma_pair % 2 == 1)
      write_following = '{1'b1, line_slot, chroma_pair / 2,
                          {24'd0, 10'(f.cr[index]), 10'(f.cb[index]), 10'(f.cr[index - 1]), 10'(f.cb[index - 1])}};
    f.chroma_pairs_done[chroma_line]++;
    chroma_wait = f.chroma_gap_after[index];
    chroma_pair++;
    if (chroma_pair == f.width / 2) begin
      f.chroma_done_cycle[chroma_line] = pix_cycle;
      chroma_line++;
      chroma_pair = 0;
      if (chroma_line == f.chroma_lines_sent) begin
        chroma_field++;
        chroma_line = 0;
        chroma_junk_sent = 0;
      end
    end
  endfunction

  // FIELD QUEUE
  function automatic video_field make_field(input int width, input int lines, input int identity);
    video_field f;
    f = new(fields.size(), width, lines, identity, 0);
    return f;
  endfunction

  // the field becomes visible to the drivers only once it is filled
  function automatic void queue_field(video_field f);
    f.serial = fields.size();
    fields.push_back(f);
  endfunction

  function automatic void allow_all();
    luma_allowed = 1 << 30;
    chroma_allowed = 1 << 30;
  endfunction

  function automatic void hold_after(input video_field f);
    luma_allowed = f.serial + 1;
    chroma_allowed = f.serial + 1;
  endfunction

  task automatic wait_field_out(input video_field f);
    while (!f.outputs_done) @(negedge clk_pix);
  endtask

  task automatic wait_lines_done(input video_field f, input int lines);
    while (f.lines_done < lines) @(negedge clk_pix);
  endtask

  task automatic wait_pix(input int cycles);
    repeat (cycles) @(negedge clk_pix);
  endtask

  task automatic wait_fab(input int cycles);
    repeat (cycles) @(negedge clk_fab);
  endtask

  // AHB MASTER
  // One process drives the bus and checks each response, so a register access inside a
  // test is only a request. Transfers are driven and responses sampled at the falling edge
  // of clk_fab.
  typedef enum int {EXPECT_OKAY, EXPECT_ERROR, EXPECT_ANY} response_t;

  typedef struct {
    bit write;
    int address;
    logic [31:0] data;
    int size;
    bit release_reset;
    bit read_behind;               // a read in the data phase of the first transfer
    int behind_address;            // its address
    response_t response;
    bit check_value;
    logic [31:0] expected;
  } ahb_request_t;

  ahb_request_t ahb_request;
  int ahb_issued = 0;
  int ahb_served = 0;
  logic [31:0] ahb_read_data;
  logic [31:0] ahb_first_data;     // the first transfer's read data when a read follows
  bit ahb_error;
  bit fab_judging = 1'b0;

  initial begin
    forever begin
      wait (ahb_issued != ahb_served);
      ahb_transfer(ahb_request);
      ahb_served++;
    end
  end

  task automatic ahb_transfer(input ahb_request_t request);
    string name;
    bit live;
    name = register_name(request.address);
    @(negedge clk_fab);
    if (request.release_reset) begin
      rst_fab_n = 1'b1;
      fab_judging = 1'b1;
    end
    if (fab_judging && rst_fab_n && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      fail("AHB slave not idle (HREADYOUT low or HRESP high) before a transfer");
    ahb_hsel = 1'b1;
    ahb_haddr = 12'(request.address);
    ahb_htrans = 2'b10;
    ahb_hwrite = request.write;
    ahb_hsize = 3'(request.size);

    @(negedge clk_fab);
    live = fab_judging && rst_fab_n;
    ahb_hwdata = request.write ? request.data : stimulus.word();
    if (request.read_behind) begin
      ahb_hwrite = 1'b0;
      ahb_haddr = 12'(request.behind_address);
    end else begin
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_haddr = 12'(stimulus.word());
    end
    ahb_read_data = ahb_hrdata;
    ahb_first_data = ahb_hrdata;
    ahb_error = 1'b0;
    if (live && $isunknown({ahb_hreadyout, ahb_hresp})) fail("X on HREADYOUT or HRESP in a data phase");
    if (ahb_hreadyout !== 1'b1) begin
      if (live && ahb_hresp !== 1'b1) fail($sformatf("wait state on %s: HREADYOUT low with HRESP low", name));
      @(negedge clk_fab);
      if (live && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b1))
        fail($sformatf("second cycle of the ERROR response to %s is not HREADYOUT and HRESP high", name));
      ahb_error = 1'b1;
    end else if (live && ahb_hresp !== 1'b0) begin
      fail($sformatf("HRESP high with HREADYOUT high in the only cycle of a response to %s", name));
    end

    if (request.read_behind) begin
      @(negedge clk_fab);
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) fail($sformatf("read behind a transfer to %s not answered OKAY", name));
      ahb_read_data = ahb_hrdata;
    end

    if (!live) return;
    if (request.response == EXPECT_OKAY && ahb_error)
      fail($sformatf("%s of %s answered ERROR, not OKAY", request.write ? "write" : "read", name));
    if (request.response == EXPECT_ERROR && !ahb_error)
      fail($sformatf("%s of %s answered OKAY, not ERROR", request.write ? "write" : "read", name));
    if ((!request.write || request.read_behind) && !ahb_error && $isunknown(ahb_read_data))
      fail($sformatf("X on HRDATA reading %s", name));
    if (request.check_value && !ahb_error && ahb_read_data !== request.expected)
      fail($sformatf("%s reads %08h, expected %08h", name, ahb_read_data, request.expected));
  endtask

  task automatic ahb_request_wait(input bit write, input int address, input logic [31:0] data, input int size,
                                  input response_t response, input bit check_value, input logic [31:0] expected);
    ahb_request = '{write, address, data, size, 1'b0, 1'b0, 0, response, check_value, expected};
    ahb_issued++;
    wait (ahb_served == ahb_issued);
  endtask

  task automatic ahb_access(input bit write, input int address, input logic [31:0] data, input int size,
                            output logic [31:0] read_data, output bit error);
    ahb_request_wait(write, address, data, size, EXPECT_ANY, 1'b0, 32'd0);
    read_data = ahb_read_data;
    error = ahb_error;
  endtask

  // STAGED REGISTERS
  // LEGALIZE is kept beside the coefficient set, so these stand for staged_read and staged_write.
  function automatic logic [31:0] staged_value(input int address);
    if (address == ADDR_LEGALIZE) return 32'(staged_legalize);
    return staged_read(staged_set, address, taps);
  endfunction

  function automatic void staged_written(input int address, input logic [31:0] data);
    if (address == ADDR_LEGALIZE) staged_legalize = data[1:0];
    else if (is_staged(address, taps)) staged_set = staged_write(staged_set, address, data, taps);
  endfunction

  function automatic void staged_cleared();
    staged_set = reset_set(taps);
    staged_legalize = '0;
  endfunction

  task automatic reg_write(input int address, input logic [31:0] data);
    ahb_request_wait(1'b1, address, data, 2, EXPECT_OKAY, 1'b0, 32'd0);
    if (!ahb_error) staged_written(address, data);
  endtask

  // the write in the first cycle after rst_fab_n rises
  task automatic reg_write_releasing(input int address, input logic [31:0] data);
    ahb_request = '{1'b1, address, data, 2, 1'b1, 1'b0, 0, EXPECT_OKAY, 1'b0, 32'd0};
    ahb_issued++;
    wait (ahb_served == ahb_issued);
    staged_cleared();
    staged_written(address, data);
  endtask

  task automatic reg_write_refused(input int address, input logic [31:0] data);
    ahb_request_wait(1'b1, address, data, 2, EXPECT_ERROR, 1'b0, 32'd0);
  endtask

  task automatic reg_read(input int address, output logic [31:0] data);
    ahb_request_wait(1'b0, address, 32'd0, 2, EXPECT_OKAY, 1'b0, 32'd0);
    data = ahb_read_data;
  endtask

  task automatic reg_check(input int address, input logic [31:0] expected);
    ahb_request_wait(1'b0, address, 32'd0, 2, EXPECT_OKAY, 1'b1, expected);
  endtask

  // a read in the data phase of a write to the same address sees the new value
  task automatic ahb_write_then_read(input int address, input logic [31:0] data);
    staged_written(address, data);
    ahb_request = '{1'b1, address, data, 2, 1'b0, 1'b1, address, EXPECT_OKAY, 1'b1, staged_value(address)};
    ahb_issued++;
    wait (ahb_served == ahb_issued);
  endtask

  // two reads in consecutive cycles, the second in the data phase of the first
  task automatic reg_read_pair(input int first, input int second, output logic [31:0] first_data,
                               output logic [31:0] second_data);
    ahb_request = '{1'b0, first, 32'd0, 2, 1'b0, 1'b1, second, EXPECT_OKAY, 1'b0, 32'd0};
    ahb_issued++;
    wait (ahb_served == ahb_issued);
    first_data = ahb_first_data;
    second_data = ahb_read_data;
  endtask

  // every staged register against the bench's copy
  // Only the legalize tests read LEGALIZE here. The locked runs keep release 4.0's register traffic, and
  // with it the stimulus and the workload's power.
  bit legalize_checked = 1'b0;

  task automatic check_staged();
    for (int address = STAGED_FIRST; address <= STAGED_LAST; address += 4)
      if (is_staged(address, taps)) reg_check(address, staged_read(staged_set, address, taps));
    if (legalize_checked) reg_check(ADDR_LEGALIZE, staged_value(ADDR_LEGALIZE));
  endtask

  task automatic write_set(input coeff_set_t set, input bit every);
    for (int address = STAGED_FIRST; address <= STAGED_LAST; address += 4)
      if (is_staged(address, taps) && (every || staged_read(set, address, taps) != staged_read(staged_set, address, taps)))
        reg_write(address, staged_read(set, address, taps));
  endtask

  task automatic wait_status_clear(input int bit_index, input int reads);
    logic [31:0] status;
    for (int attempt = 0; attempt < reads; attempt++) begin
      reg_read(ADDR_STATUS, status);
      if (!status[bit_index]) return;
    end
    fail($sformatf("STATUS bit %0d still set after %0d reads", bit_index, reads));
  endtask

  // on a stopped channel the commit is taken at once
  task automatic commit_stopped();
    reg_write(ADDR_CONTROL, 32'd1);
    wait_status_clear(STATUS_COMMIT_PENDING, 40);
    active_set = staged_set;
    active_legalize = staged_legalize;
  endtask

  // during a field the commit is taken when the field has drained
  task automatic commit_in_field(input video_field f, input int at_line);
    wait_lines_done(f, at_line);
    reg_write(ADDR_CONTROL, 32'd1);
    if (!f.started || f.complete) fail("bench: the commit meant for the middle of a field came outside it");
    armed_set = staged_set;
    armed_legalize = staged_legalize;
    commit_armed = 1'b1;
  endtask

  // the snapshot of a field has arrived some cycles after its last pixel left
  task automatic check_counters(input video_field f);
    int knee;
    int recheck;
    int clip;
    wait_field_out(f);
    wait_fab(40);
    knee = (f.either && !f.matches_set) ? f.other_knee_count : f.knee_count;
    recheck = (f.either && !f.matches_set) ? f.other_recheck_count : f.recheck_count;
    clip = (f.either && !f.matches_set) ? f.other_clip_count : f.clip_count;
    reg_check(ADDR_KNEE_COUNT, 32'(knee));
    reg_check(ADDR_RECHECK_COUNT, 32'(recheck));
    reg_check(ADDR_FIELD_COUNT, 32'(f.field_number % 65536));
    reg_check(ADDR_CLIP_COUNT, 32'(clip));
  endtask

  function automatic void check_either(input video_field f);
    if (f.either && !f.matches_set && !f.matches_other)
      fail($sformatf("field %0d matched neither the old nor the new set as a whole", f.serial));
  endfunction

  // RESETS
  task automatic pix_drive_point();
    @(posedge clk_pix);
    #(pix_period_ns / 8.0);
  endtask

  // released at the first drive point at least 16 clk_pix periods after the assertion
  task automatic pixel_reset_hold(input real asserted_at);
    do pix_drive_point(); while ($realtime - asserted_at < 16.0 * pix_period_ns);
    rst_pix_n = 1'b1;
  endtask

  task automatic pixel_reset_now();
    rst_pix_n = 1'b0;
    pixel_reset_hold($realtime);
  endtask

  // asserted now and held until the next falling edge of clk_fab lies at least 8 clk_fab
  // periods after the assertion; the caller releases it there, where a transfer may start
  task automatic fabric_reset_hold();
    real asserted_at;
    asserted_at = $realtime;
    rst_fab_n = 1'b0;
    @(negedge clk_fab);
    while ($realtime + FAB_PERIOD_NS - asserted_at < 8.0 * FAB_PERIOD_NS) @(negedge clk_fab);
  endtask

  task automatic fabric_reset_now();
    fabric_reset_hold();
    @(negedge clk_fab);
    rst_fab_n = 1'b1;
    staged_cleared();
  endtask

  task automatic delay_until(input real time_ns);
    if (time_ns > $realtime) #(time_ns - $realtime);
  endtask

  // RUN SET-UP
  logic [31:0] params_value;

  task automatic power_up();
    logic [31:0] value;
    rst_pix_n = 1'b0;
    rst_fab_n = 1'b0;
    wait_pix(24);
    @(negedge clk_fab);
    rst_fab_n = 1'b1;
    fab_judging = 1'b1;
    pix_drive_point();
    rst_pix_n = 1'b1;

    reg_read(ADDR_PARAMS, params_value);
    taps = int'(params_value[4:0]);
    if (params_value[31:5] != 0 || taps < 11 || taps > 23 || taps % 2 == 0)
      fail($sformatf("PARAMS reads %08h, not an odd tap count from 11 to 23", params_value));
    latency = expected_latency(taps);
    staged_cleared();
    active_set = reset_set(taps);
    reg_check(ADDR_ID, ID_VALUE);
    wait_status_clear(STATUS_PIX_RESET, 10);
    reg_read(ADDR_STATUS, value);
    if (value !== 32'd0) fail($sformatf("STATUS reads %08h after reset, expected 0", value));
    check_staged();
  endtask

  task automatic use_geometry(input int width, input int lines);
    write_set(set_geometry(staged_set, width, lines), 1'b0);
    commit_stopped();
  endtask

  function automatic video_field natural_field(input int width, input int lines, input int identity, input int saturated);
    video_field f;
    f = make_field(width, lines, identity);
    stimulus.fill_natural(f, saturated);
    return f;
  endfunction

  // a field of the reset geometry of which only the first lines are sent
  function automatic video_field reset_geometry_field(input int sent_lines);
    video_field f;
    f = new(fields.size(), 1920, 540, 0, sent_lines);
    stimulus.fill_natural(f, 20);
    return f;
  endfunction

  function automatic video_field random_field(input int width, input int lines, input int identity);
    video_field f;
    f = make_field(width, lines, identity);
    stimulus.fill_random(f);
    return f;
  endfunction

  // a field on a stopped channel: queued, released and checked with its counters
  task automatic run_field(input video_field f);
    queue_field(f);
    hold_after(f);
    check_counters(f);
    check_either(f);
  endtask

  // WORKLOAD
  task automatic test_workload();
    video_field f[4];
    use_geometry(1920, 12);
    for (int k = 0; k < 4; k++) begin
      f[k] = natural_field(1920, 12, 0, 25);
      queue_field(f[k]);
    end
    allow_all();
    for (int k = 0; k < 4; k++) check_counters(f[k]);
    $display("FIGURE pixels_per_cycle %0.4f", real'(luma_accepted) / real'(last_accept_cycle - first_accept_cycle + 1));
    $display("FIGURE cycles %0d", last_accept_cycle - first_accept_cycle + 1);
    if (real'(luma_accepted) / real'(last_accept_cycle - first_accept_cycle + 1) < 0.99)
      fail("fewer than 0.99 pixels per cycle over back-to-back lines");
  endtask

  // IDLE
  task automatic test_idle();
    video_field first;
    video_field second;
    longint last_cycle;
    longint settled_cycle;
    real idle_start;
    logic [31:0] status;
    use_geometry(1920, 10);
    first = natural_field(1920, 10, 0, 20);
    queue_field(first);
    hold_after(first);
    while (!first.complete) @(negedge clk_pix);
    last_cycle = last_field_pixel_cycle;
    stream_release_cycle = last_cycle + 20001;
    second = natural_field(1920, 10, 0, 20);
    queue_field(second);
    allow_all();

    // the window opens at the rising edge that starts the first cycle without a pixel
    @(posedge clk_pix);
    while (pix_cycle < last_cycle) @(posedge clk_pix);
    idle_start = $realtime;
    check_counters(first);
    reg_read(ADDR_STATUS, status);
    if (status[STATUS_FIELD_ACTIVE]) fail("STATUS.FIELD_ACTIVE set with the channel idle");

    // settled once the field has left and its counters have been read
    settled_cycle = pix_cycle;
    if (probes_on) idle_gates_begin();
    while (pix_cycle < last_cycle + 20000) @(posedge clk_pix);
    if (probes_on) idle_gates_end(pix_cycle - settled_cycle);
    $display("FIGURE idle_start_ns %0.3f", idle_start);
    $display("FIGURE idle_end_ns %0.3f", $realtime);
    if (vin_y_valid || vin_c_valid) fail("bench: a stream was not idle through the window");
    check_counters(second);
  endtask

  // FORMATS
  task automatic test_formats();
    video_field interlaced[2];
    video_field progressive[2];
    coeff_set_t set;
    set = set_geometry(staged_set, 1920, 12);
    set.vinterp[2][0] = -14'sd240;
    set.vinterp[2][1] = 14'sd2900;
    set.vinterp[2][2] = 14'sd1500;
    set.vinterp[2][3] = -14'sd64;
    set.vinterp[3][0] = -14'sd64;
    set.vinterp[3][1] = 14'sd1500;
    set.vinterp[3][2] = 14'sd2900;
    set.vinterp[3][3] = -14'sd240;
    write_set(set, 1'b0);
    commit_stopped();

    interlaced[0] = natural_field(1920, 12, 0, 20);
    interlaced[1] = natural_field(1920, 12, 1, 20);
    progressive[0] = natural_field(1280, 10, 0, 20);
    progressive[1] = natural_field(1280, 10, 0, 20);
    queue_field(interlaced[0]);
    queue_field(interlaced[1]);
    queue_field(progressive[0]);
    queue_field(progressive[1]);
    allow_all();

    check_counters(interlaced[0]);
    wait_lines_done(interlaced[1], 2);
    write_set(set_geometry(staged_set, 1280, 10), 1'b0);
    commit_in_field(interlaced[1], 4);
    check_counters(interlaced[1]);
    wait_status_clear(STATUS_COMMIT_PENDING, 10);
    check_counters(progressive[0]);
    if (progressive[0].chroma_done_cycle[1] < 0 || progressive[0].chroma_done_cycle[1] >= progressive[0].start_cycle
        || progressive[0].chroma_start_cycle[0] >= interlaced[1].line_done_cycle[9])
      fail("bench: the chroma of the first 720p field was not sent a field ahead of its luma");
    check_counters(progressive[1]);
  endtask

  // GAMUT
  int gray_gain[6] = '{4096, 4096, 4096, -8192, -8192, 8191};
  int gray_offset[6] = '{0, -1024, 1023, -1024, -1023, 1023};
  logic [11:0] case_words[0:383];
  logic [29:0] gamut_cases[$];

  task automatic load_cases();
    bit ended;
    foreach (case_words[index]) case_words[index] = 12'd0;
    $readmemh("tests/cases/gamut_cases.hex", case_words);
    ended = 1'b0;
    gamut_cases.delete();
    for (int index = 0; index + 2 < 384 && !ended; index += 3) begin
      if (case_words[index] == 12'hFFF) ended = 1'b1;
      else gamut_cases.push_back({case_words[index][9:0], case_words[index + 1][9:0], case_words[index + 2][9:0]});
    end
    if (!ended || gamut_cases.size() < 2) fail("the gamut case list could not be read or has no end marker");
  endtask

  // OUTPUT CLIP
  // A unity color path with the gamut at the ends of the code range passes
  // chroma up to the full code range, so chroma gain carries it past the clip.
  function automatic coeff_set_t clip_set(input coeff_set_t base);
    coeff_set_t set;
    set = set_geometry(base, 1024, 10);
    set.luma_gain = 14'sd5120;
    set.luma_offset = -11'sd16;
    set.chroma_m00 = 14'sd6144;
    set.chroma_m11 = 14'sd6144;
    set.k_r_cr = 14'sd4096;
    set.k_g_cb = 14'sd0;
    set.k_g_cr = 14'sd0;
    set.k_b_cb = 14'sd4096;
    set.k_y_r = 14'sd0;
    set.k_y_g = 14'sd4096;
    set.k_y_b = 14'sd0;
    set.k_cb = 14'sd4096;
    set.k_cr = 14'sd4096;
    set.gamut_low = 10'd0;
    set.gamut_high = 10'd1023;
    set.knee_start = 13'd4096;
    set.knee_span = 13'd0;
    set.knee_curve = 14'd0;
    return set;
  endfunction

  // {Y, Cb, Cr} codes: luma past both limits and onto them with neutral
  // chroma, each chroma component far past and close to both limits, and
  // luma and chroma both clipped in one pixel
  typedef logic [29:0] case_list_t[$];

  function automatic case_list_t clip_cases();
    case_list_t cases;
    cases = '{{10'd0, 10'd512, 10'd512}, {10'd1023, 10'd512, 10'd512}, {10'd28, 10'd512, 10'd512},
              {10'd29, 10'd512, 10'd512}, {10'd841, 10'd512, 10'd512}, {10'd842, 10'd512, 10'd512},
              {10'd634, 10'd0, 10'd512}, {10'd234, 10'd1023, 10'd512}, {10'd634, 10'd512, 10'd0},
              {10'd234, 10'd512, 10'd1023}, {10'd1023, 10'd0, 10'd512}, {10'd0, 10'd1023, 10'd512},
              {10'd1023, 10'd512, 10'd0}, {10'd0, 10'd512, 10'd1023}};
    for (int k = 0; k < 4; k++) begin
      cases.push_back({10'd480, 10'(171 + k), 10'd512});
      cases.push_back({10'd480, 10'd512, 10'(171 + k)});
      cases.push_back({10'd380, 10'(848 + k), 10'd512});
      cases.push_back({10'd380, 10'd512, 10'(848 + k)});
    end
    return cases;
  endfunction

  // The clip field must clip and must show codes 4 and 1019 in luma and
  // chroma, or a change of the cases could leave a limit untested.
  function automatic void check_clip_reach(input video_field f);
    logic [3:0] seen;
    seen = '0;
    foreach (f.video[index]) begin
      if (f.video[index][19:10] == 10'd4) seen[0] = 1'b1;
      if (f.video[index][19:10] == 10'd1019) seen[1] = 1'b1;
      if (f.video[index][9:0] == 10'd4) seen[2] = 1'b1;
      if (f.video[index][9:0] == 10'd1019) seen[3] = 1'b1;
    end
    if (f.clip_count == 0 || seen != 4'b1111)
      fail($sformatf("bench: the clip field has %0d clipped samples and limit codes %b", f.clip_count, seen));
  endfunction

  // CLIPS AT THE FIELD EDGES
  // a luma ramp that the clip set passes, with one clipped pixel
  function automatic video_field edge_field(input int identity, input bit at_end);
    video_field f;
    f = make_field(64, 10, identity);
    foreach (f.luma[k]) f.luma[k] = 200 + 8 * (k % 64) + 10 * (k / 64);
    foreach (f.cb[k]) begin
      f.cb[k] = 512;
      f.cr[k] = 512;
    end
    if (at_end) f.luma[f.luma.size() - 1] = 1023;
    else f.luma[0] = 0;
    return f;
  endfunction

  function automatic bit at_limit(input logic [9:0] code);
    return code == 10'd4 || code == 10'd1019;
  endfunction

  // the model clips the luma of that pixel and nothing else
  function automatic void check_edge_clip(input video_field f, input int index);
    int others;
    others = 0;
    foreach (f.video[k])
      if (k != index) others += int'(at_limit(f.video[k][19:10])) + int'(at_limit(f.video[k][9:0]));
    if (f.clip_count != 1 || others != 0 || !at_limit(f.video[index][19:10]) || at_limit(f.video[index][9:0]))
      fail($sformatf("bench: field %0d has %0d clipped samples and %0d limit codes outside pixel %0d",
                     f.serial, f.clip_count, others, index));
  endfunction

  // The last pixel's clip flag reaches the snapshot in the last cycle of the
  // drain, with no cycle to spare. Both counts are checked against 1 as well
  // as against the model, so that a model fault cannot hide a design fault.
  task automatic clip_at_field_edges(input coeff_set_t base);
    video_field last;
    video_field first;
    longint wait_cycles;
    write_set(set_geometry(clip_set(base), 64, 10), 1'b0);
    commit_stopped();
    last = edge_field(0, 1'b1);
    first = edge_field(1, 1'b0);
    queue_field(last);
    queue_field(first);
    allow_all();

    check_counters(last);
    reg_check(ADDR_CLIP_COUNT, 32'd1);
    check_edge_clip(last, last.video.size() - 1);
    check_counters(first);
    reg_check(ADDR_CLIP_COUNT, 32'd1);
    check_edge_clip(first, 0);

    // the next field start is offered from the cycle after the last pixel
    wait_cycles = first.start_cycle - last.line_done_cycle[last.lines - 1];
    $display("clip edges: field %0d started %0d cycles after the last pixel of field %0d", first.serial, wait_cycles,
             last.serial);
    if (wait_cycles > latency + READY_SLACK)
      fail($sformatf("bench: field %0d started %0d cycles after the last pixel of field %0d, not back to back",
                     first.serial, wait_cycles, last.serial));
  endtask

  task automatic gamut_field(input coeff_set_t set, input video_field f);
    write_set(set, 1'b0);
    commit_stopped();
    run_field(f);
  endtask

  task automatic test_gamut();
    video_field f;
    coeff_set_t base;
    coeff_set_t set;
    load_cases();
    base = set_geometry(staged_set, 1024, 10);

    // one clipped sample on each side of a field boundary, back to back
    clip_at_field_edges(base);

    // the cases at unity proc amp, then rotated by 45 degrees with more gain
    f = make_field(1024, 10, 0);
    stimulus.fill_cases(f, gamut_cases, 0);
    gamut_field(base, f);
    set = base;
    set.chroma_m00 = 14'sd2896;
    set.chroma_m01 = -14'sd2896;
    set.chroma_m10 = 14'sd2896;
    set.chroma_m11 = 14'sd2896;
    f = make_field(1024, 10, 0);
    stimulus.fill_cases(f, gamut_cases, 0);
    gamut_field(set, f);
    set.chroma_m00 = 14'sd3620;
    set.chroma_m01 = -14'sd3620;
    set.chroma_m10 = 14'sd3620;
    set.chroma_m11 = 14'sd3620;
    set.luma_gain = 14'sd4900;
    set.luma_offset = -11'sd40;
    f = make_field(1024, 10, 1);
    stimulus.fill_cases(f, gamut_cases, 7);
    gamut_field(set, f);

    // grays: every sample value from -2048 to 2047 reaches the back matrix
    foreach (gray_gain[k]) begin
      set = set_geometry(base, 256, 10);
      set.luma_gain = 14'(gray_gain[k]);
      set.luma_offset = 11'(gray_offset[k]);
      f = make_field(256, 10, 0);
      stimulus.fill_gray_ramp(f);
      gamut_field(set, f);
    end

    // random pixels with a hard clip, a wide knee and other gamut limits
    set = set_geometry(base, 640, 10);
    set.knee_start = 13'd4096;
    set.knee_span = 13'd0;
    set.knee_curve = 14'd0;
    gamut_field(set, random_field(640, 10, 0));
    set.knee_start = 13'd3072;
    set.knee_span = 13'd2048;
    set.knee_curve = 14'd4096;
    set.gamut_low = 10'd16;
    set.gamut_high = 10'd1000;
    gamut_field(set, random_field(640, 10, 0));
    set = stimulus.set_random(set_geometry(base, 640, 10), taps, 1'b0);
    gamut_field(set, random_field(640, 10, 1));

    // the output clip at both ends of luma and chroma, then a field that clips nothing
    f = make_field(1024, 10, 0);
    stimulus.fill_cases(f, clip_cases(), 0);
    gamut_field(clip_set(base), f);
    check_clip_reach(f);
    f = natural_field(1024, 10, 1, 20);
    gamut_field(base, f);
    if (f.clip_count != 0) fail($sformatf("bench: the field meant to clip nothing has %0d clipped samples", f.clip_count));

    // saturations of the back matrix and the re-check
    saturation_fields();
  endtask

  // SATURATION FIELDS
  // Both sets are written in full and LEGALIZE beside them, because write_set skips it. The
  // fields come last in the gamut run, so that no later field inherits either set.

  // vertical taps that take chroma line m for lines 2m and 2m+1, and a decimation filter of one tap
  function automatic coeff_set_t pass_through_taps(input coeff_set_t set);
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 4; k++) set.vinterp[p][k] = (k == 2 - p % 2) ? 14'sd4096 : 14'sd0;
    for (int k = 0; k < 12; k++) set.decim_h[k] = (k == 0) ? 14'sd4096 : 14'sd0;
    return set;
  endfunction

  // Gray pixels and three unity luma terms give a luma sum of 3 y_p, from -3264 at code 0 to
  // 2874 at code 1023. The color matrix has no chroma terms, so the re-check sees R = G = B = Y
  // and passes the back matrix's chroma unscaled. With the reset terms its G would lie above a
  // saturated Y, where the headroom is 0, and every such sample would leave as 512.
  function automatic coeff_set_t back_matrix_set();
    coeff_set_t set;
    set = '0;
    set.width = 12'd1024;
    set.lines = 11'd10;
    set.luma_gain = 14'sd8191;
    set.luma_offset = -11'sd1024;
    set.chroma_m00 = 14'sd4096;
    set.chroma_m01 = 14'sd0;
    set.chroma_m10 = 14'sd0;
    set.chroma_m11 = 14'sd4096;
    set.k_r_cr = 14'sd0;
    set.k_g_cb = 14'sd0;
    set.k_g_cr = 14'sd0;
    set.k_b_cb = 14'sd0;
    set.gamut_low = 10'd64;
    set.gamut_high = 10'd940;
    set.knee_start = 13'd3456;
    set.knee_span = 13'd1280;
    set.knee_curve = 14'sd6554;
    set.k_y_r = 14'sd4096;
    set.k_y_g = 14'sd4096;
    set.k_y_b = 14'sd4096;
    set.k_cb = 14'sd1024;
    set.k_cr = 14'sd1024;
    return pass_through_taps(set);
  endfunction

  // G = y_p - 2 (cb + cr) with R = B = y_p. The back matrix turns a low G into a lower Y and a
  // large Cb and Cr, and the re-check's G then lies more than 2048 below Y. R and B carry no
  // chroma term, so that G alone sets the factor. KNEE_BYPASS must be set, because the knee
  // would pull G up to GAMUT_LOW first.
  function automatic coeff_set_t recheck_g_set();
    coeff_set_t set;
    set = '0;
    set.width = 12'd1024;
    set.lines = 11'd10;
    set.luma_gain = 14'sd4096;
    set.luma_offset = 11'sd600;
    set.chroma_m00 = 14'sd4096;
    set.chroma_m01 = 14'sd0;
    set.chroma_m10 = 14'sd0;
    set.chroma_m11 = 14'sd4096;
    set.k_r_cr = 14'sd0;
    set.k_g_cb = -14'sd8192;
    set.k_g_cr = -14'sd8192;
    set.k_b_cb = 14'sd0;
    set.gamut_low = 10'd64;
    set.gamut_high = 10'd940;
    set.knee_start = 13'd3456;
    set.knee_span = 13'd1280;
    set.knee_curve = 14'sd6554;
    set.k_y_r = 14'sd4096;
    set.k_y_g = 14'sd2048;
    set.k_y_b = 14'sd0;
    set.k_cb = 14'sd8000;
    set.k_cr = 14'sd8000;
    return pass_through_taps(set);
  endfunction

  // luma from 384 to 895 along the line, one code every two pixels and one code higher on odd
  // lines, with Cb = Cr from 1023 down by 16 codes on each chroma line
  function automatic video_field recheck_g_field();
    video_field f;
    f = make_field(1024, 10, 1);
    foreach (f.luma[index]) f.luma[index] = 384 + (index % 1024) / 2 + (index / 1024) % 2;
    foreach (f.cb[index]) begin
      f.cb[index] = 1023 - 16 * (index / 512);
      f.cr[index] = f.cb[index];
    end
    return f;
  endfunction

  // chroma samples that the variant moves, from the model alone
  function automatic int variant_count(input coeff_set_t set, input legalize_t legalize, input video_field f,
                                       input saturation_variant_t variant);
    logic [19:0] video[];
    logic [19:0] other[];
    int knee_count;
    int recheck_count;
    int clip_count;
    model_field(set, legalize, taps, f.identity, f.luma, f.cb, f.cr, video, knee_count, recheck_count, clip_count);
    variant_field(set, legalize, taps, f.identity, f.luma, f.cb, f.cr, variant, other);
    return chroma_differences(video, other);
  endfunction

  task automatic saturation_field(input coeff_set_t set, input legalize_t legalize, input video_field f);
    write_set(set, 1'b1);
    reg_write(ADDR_LEGALIZE, 32'(legalize));
    commit_stopped();
    run_field(f);
  endtask

  task automatic saturation_fields();
    video_field f;
    int count;

    // back matrix luma sum below -2048 and above 2047
    f = make_field(1024, 10, 0);
    stimulus.fill_gray_ramp(f);
    count = variant_count(back_matrix_set(), 2'b00, f, WRONG_LOW_COMPARE);
    $display("saturation field 1: %0d of %0d chroma samples differ under a wrong low compare", count, f.luma.size());
    if (count == 0) fail("bench: saturation field 1 would leave the same under a wrong low compare");
    $display("saturation fields start at %0.3f ns", $realtime);
    saturation_field(back_matrix_set(), 2'b00, f);

    // re-check G excursion below -2048, with the knee bypassed
    f = recheck_g_field();
    count = variant_count(recheck_g_set(), 2'b01, f, G_EXCURSION_2047);
    $display("saturation field 2: %0d of %0d chroma samples differ under a ratio of a = 2047 for a = 2048", count,
             f.luma.size());
    if (count == 0) fail("bench: saturation field 2 would leave the same under a ratio of a = 2047");
    saturation_field(recheck_g_set(), 2'b01, f);
  endtask

  // GAPS
  task automatic test_gaps();
    video_field f;
    logic [31:0] status;
    use_geometry(1280, 10);
    f = natural_field(1280, 10, 0, 20);
    run_field(f);
    reg_read(ADDR_STATUS, status);
    if (status[4:2] != 3'b000) fail($sformatf("STATUS reads %08h after a clean field", status));

    f = natural_field(1280, 10, 0, 20);
    stimulus.add_gaps(f, 3, 5);
    f.line_gap = 2;
    f.unflagged_line = 3;
    f.stray_pixel = 1'b1;
    run_field(f);
    reg_read(ADDR_STATUS, status);
    if (status[4:2] != 3'b111) fail($sformatf("STATUS reads %08h, GAP, DROPPED and LINE_ERROR not all set", status));

    reg_write(ADDR_CONTROL, 32'd2);
    wait_fab(8);
    reg_read(ADDR_STATUS, status);
    if (status[4:2] != 3'b000) fail($sformatf("STATUS reads %08h after CLEAR_STATUS", status));

    f = random_field(1280, 10, 0);
    stimulus.add_gaps(f, 8, 0);
    run_field(f);
    reg_read(ADDR_STATUS, status);
    if (status[4:2] != 3'b001) fail($sformatf("STATUS reads %08h after gaps alone", status));

    // A one-cycle gap after each of the first 64 pixels of every line freezes the first
    // pixel of the field, the first pixel of each line and the last one of the line before
    // once at every stage, so each sideband flag has to hold through a frozen cycle.
    f = natural_field(1280, 10, 1, 20);
    for (int line = 0; line < 10; line++)
      for (int column = 0; column < 64; column++) f.luma_gap_after[line * 1280 + column] = 1;
    run_field(f);
  endtask

  // CHROMA TIMING
  task automatic test_chroma_timing();
    video_field f[4];
    use_geometry(1280, 10);
    for (int k = 0; k < 4; k++) begin
      f[k] = natural_field(1280, 10, k % 2, 20);
      f[k].chroma_timing = (k % 2 == 0) ? CHROMA_LATE : CHROMA_EARLY;
      if (k >= 2) stimulus.add_gaps(f[k], 0, 20);
      queue_field(f[k]);
    end
    allow_all();
    for (int k = 0; k < 4; k++) check_counters(f[k]);
  endtask

  // COMMIT
  task automatic register_map();
    logic [31:0] value;
    logic [31:0] unused;
    bit error;
    coeff_set_t saved;
    legalize_t saved_legalize;
    saved = staged_set;
    saved_legalize = staged_legalize;

    // read-only, unmapped and unused bits
    reg_write(ADDR_ID, 32'hFFFF_FFFF);
    reg_check(ADDR_ID, ID_VALUE);
    reg_write(ADDR_PARAMS, 32'h0);
    reg_check(ADDR_PARAMS, params_value);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_check(ADDR_STATUS, 32'd0);
    reg_check(ADDR_CONTROL, 32'd0);
    for (int address = 'h06C; address < 'h080; address += 4) begin
      reg_write(address, 32'hFFFF_FFFF);
      reg_check(address, 32'd0);
    end
    for (int address = 'h0F0; address < 'h200; address += 'h14) begin
      if (address >= ADDR_KNEE_COUNT && address <= ADDR_CLIP_COUNT) continue;
      reg_write(address, 32'hA5A5_5A5A);
      reg_check(address, 32'd0);
    end
    reg_write(ADDR_KNEE_COUNT, 32'hFFFF_FFFF);
    reg_check(ADDR_KNEE_COUNT, 32'd0);
    reg_write(ADDR_CLIP_COUNT, 32'hFFFF_FFFF);
    reg_check(ADDR_CLIP_COUNT, 32'd0);
    reg_check(ADDR_FIELD_COUNT, 32'd0);
    reg_check(ADDR_CLIP_COUNT + 4, 32'd0);

    // every staged register with random data and its complement
    for (int round = 0; round < 2; round++)
      for (int address = STAGED_FIRST; address <= STAGED_LAST; address += 4) begin
        value = (round == 0) ? stimulus.word() : ~staged_value(address);
        reg_write(address, value);
        reg_check(address, staged_value(address));
      end

    // a read right behind a write to the same address sees the new value
    ahb_write_then_read(ADDR_LUMA_GAIN, 32'h0000_1234);
    ahb_write_then_read(ADDR_K_CR, 32'hFFFF_E001);

    // ERROR for a wrong size or an unaligned address, and nothing changes
    value = staged_read(staged_set, ADDR_CHROMA_M01, taps);
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      ahb_access(1'b1, ADDR_CHROMA_M01, 32'h0000_0777, size, unused, error);
      if (!error) fail($sformatf("write with HSIZE %0d answered OKAY", size));
      ahb_access(1'b0, ADDR_CHROMA_M01, 32'd0, size, unused, error);
      if (!error) fail($sformatf("read with HSIZE %0d answered OKAY", size));
    end
    for (int offset = 1; offset < 4; offset++) begin
      ahb_access(1'b1, ADDR_CHROMA_M01 + offset, 32'h0000_0555, 2, unused, error);
      if (!error) fail($sformatf("write to unaligned address %03h answered OKAY", ADDR_CHROMA_M01 + offset));
      ahb_access(1'b0, ADDR_CHROMA_M01 + offset, 32'd0, 2, unused, error);
      if (!error) fail($sformatf("read of unaligned address %03h answered OKAY", ADDR_CHROMA_M01 + offset));
    end
    reg_check(ADDR_CHROMA_M01, value);

    write_set(saved, 1'b1);
    reg_write(ADDR_LEGALIZE, 32'(saved_legalize));
    check_staged();
  endtask

  task automatic test_commit();
    video_field f;
    video_field during[2];
    coeff_set_t set;
    logic [31:0] value;
    logic [31:0] status;
    register_map();

    // a stopped channel: the commit is taken at once, and writes wait only for COMMIT_PENDING
    set = stimulus.set_variant(set_geometry(staged_set, 640, 10), taps);
    write_set(set, 1'b1);
    reg_write(ADDR_CONTROL, 32'd1);
    reg_write_refused(ADDR_LUMA_GAIN, 32'h0000_0100);
    reg_write_refused(ADDR_CONTROL, 32'd1);
    do reg_read(ADDR_STATUS, status); while (status[STATUS_COMMIT_PENDING]);
    reg_write(ADDR_K_Y_R, 32'd900);
    active_set = set;
    active_legalize = staged_legalize;
    reg_check(ADDR_LUMA_GAIN, staged_read(set, ADDR_LUMA_GAIN, taps));
    reg_check(ADDR_CONTROL, 32'd0);
    run_field(random_field(640, 10, 0));

    // a long idle gap: the new set must hold from the first pixel of the next field
    wait_pix(3000);
    write_set(stimulus.set_variant(staged_set, taps), 1'b1);
    commit_stopped();
    wait_pix(1000);
    run_field(random_field(640, 10, 1));

    // a commit during a field applies from the next one
    during[0] = random_field(640, 10, 0);
    during[1] = random_field(640, 10, 1);
    queue_field(during[0]);
    queue_field(during[1]);
    allow_all();
    wait_lines_done(during[0], 2);
    write_set(stimulus.set_variant(staged_set, taps), 1'b0);
    reg_read(ADDR_STATUS, status);
    if (!status[STATUS_FIELD_ACTIVE]) fail("STATUS.FIELD_ACTIVE clear in the middle of a field");
    commit_in_field(during[0], 3);
    value = staged_read(staged_set, ADDR_KNEE_CURVE, taps);
    reg_write_refused(ADDR_KNEE_CURVE, value + 32'd5);
    reg_check(ADDR_KNEE_CURVE, value);
    reg_check(ADDR_CONTROL, 32'd1);
    check_counters(during[0]);
    check_counters(during[1]);
    wait_status_clear(STATUS_COMMIT_PENDING, 10);

    counter_read_sweep();
  endtask

  // COUNTERS AGAINST READS
  // Pairs of reads in consecutive cycles, CLIP_COUNT against each other
  // counter in both orders, run over the clk_fab cycle that writes a field's
  // snapshot. They start half a fabric period later in each step, so that
  // the write falls on each read and between the two reads of each pair in
  // some step. A read returns the old or the new value, and once one counter
  // shows the new snapshot no later read may show an old one. A skew of one
  // cycle between two counters cannot be seen from one AHB port.
  task automatic counter_read_sweep();
    int address[4];
    int order[12];
    logic [31:0] old_value[4];
    logic [31:0] new_value[4];
    logic [31:0] value[2];
    video_field previous;
    video_field g;
    bit updated;
    bit seen_old;
    real start;
    int which;
    address = '{ADDR_CLIP_COUNT, ADDR_KNEE_COUNT, ADDR_RECHECK_COUNT, ADDR_FIELD_COUNT};
    order = '{0, 1, 1, 0, 0, 2, 2, 0, 0, 3, 3, 0};
    write_set(set_geometry(reset_set(taps), 16, 10), 1'b0);
    commit_stopped();
    previous = natural_field(16, 10, 0, 0);
    run_field(previous);
    for (int step = 0; step < 36; step++) begin
      // one clipped pixel more than in the field before
      g = natural_field(16, 10, step % 2, 0);
      stimulus.add_clipped(g, step + 1);
      queue_field(g);
      hold_after(g);
      while (!g.complete) @(negedge clk_pix);
      old_value = '{32'(previous.clip_count), 32'(previous.knee_count), 32'(previous.recheck_count),
                    32'(previous.field_number % 65536)};
      new_value = '{32'(g.clip_count), 32'(g.knee_count), 32'(g.recheck_count), 32'(g.field_number % 65536)};
      if (old_value[0] == new_value[0]) fail("bench: two fields in a row with the same clip count");
      start = g.last_accept_ns + latency * pix_period_ns;
      delay_until(start + (step - 38) * FAB_PERIOD_NS * 0.5);
      updated = 1'b0;
      seen_old = 1'b0;
      for (int pair = 0; pair < 8; pair++) begin
        reg_read_pair(address[order[2 * (pair % 6)]], address[order[2 * (pair % 6) + 1]], value[0], value[1]);
        for (int k = 0; k < 2; k++) begin
          which = order[2 * (pair % 6) + k];
          if (value[k] === new_value[which] && new_value[which] != old_value[which]) begin
            updated = 1'b1;
          end else if (value[k] === old_value[which] && new_value[which] != old_value[which]) begin
            seen_old = 1'b1;
            if (updated)
              fail($sformatf("%s reads its value before the snapshot of field %0d after another counter showed the new one",
                             register_name(address[which]), g.serial));
          end else if (value[k] !== new_value[which]) begin
            fail($sformatf("%s reads %0d, neither %0d before the snapshot of field %0d nor %0d after it",
                           register_name(address[which]), value[k], old_value[which], g.serial, new_value[which]));
          end
        end
      end
      if (!updated) fail($sformatf("the snapshot of field %0d was not seen in 24 fabric cycles", g.serial));
      if (!seen_old) fail("bench: the counter reads started after the snapshot");
      previous = g;
    end
  endtask

  // PIXEL RESET
  task automatic test_reset_pix();
    video_field f;
    video_field cut;
    video_field after;
    coeff_set_t set;
    logic [31:0] status;
    bit error;
    real reset_time;
    set = stimulus.set_variant(set_geometry(staged_set, 1280, 10), taps);
    write_set(set, 1'b1);
    commit_stopped();
    f = natural_field(1280, 10, 0, 20);
    cut = natural_field(1280, 10, 1, 20);
    stimulus.add_clipped(cut, 16);
    queue_field(f);
    queue_field(cut);
    allow_all();
    check_counters(f);

    // a half-written staged set, then the reset within the last six lines of the field
    wait_lines_done(cut, 5);
    reg_write(ADDR_LUMA_GAIN, 32'd5000);
    reg_write(ADDR_CHROMA_M01, 32'd700);
    reg_write(ADDR_WIDTH, 32'd640);
    wait_lines_done(cut, 7);
    wait_pix(stimulus.range(1, 900));
    pix_drive_point();
    reset_time = $realtime;
    rst_pix_n = 1'b0;
    fork
      begin
        // both streams offer their field start from the first cycle after the reset
        wait_pix(2);
        after = reset_geometry_field(2);
        after.chroma_junk = 3;
        queue_field(after);
        allow_all();
        pixel_reset_hold(reset_time);
      end
      begin
        // a commit while the pixel domain is in reset
        wait_fab(4);
        reg_write_refused(ADDR_CONTROL, 32'd1);
      end
    join
    if (cut.outputs_seen == cut.pixels_sent()) fail("bench: the pixel reset came after the field had left");

    // an access in the first cycle after the reset, which the fabric still sees in reset
    ahb_access(1'b0, ADDR_STATUS, 32'd0, 2, status, error);
    if (error || !status[STATUS_PIX_RESET]) fail($sformatf("STATUS reads %08h in the first cycle after the pixel reset", status));
    // PIX_RESET may clear two to three fabric cycles after the pixel domain
    // leaves its reset, so a commit here could be taken. The refused commit
    // is the one written during the reset above.
    wait_status_clear(STATUS_PIX_RESET, 10);
    wait_field_out(after);

    // leave the field cut short with another reset, then commit and run a whole field
    pix_drive_point();
    pixel_reset_now();
    wait_status_clear(STATUS_PIX_RESET, 10);
    write_set(set_geometry(staged_set, 1280, 10), 1'b0);
    commit_stopped();
    f = natural_field(1280, 10, 0, 20);
    queue_field(f);
    allow_all();
    check_counters(f);

    status_sweep(1'b1, 1'b0);
    snapshot_in_reset();
  endtask

  // SWEPT RESETS
  // A reset asserted before the end of the data phase of a CONTROL write
  // (1.5 fabric periods after the falling edge that starts its address
  // phase) undoes it. One asserted eight pixel periods after that end comes
  // after the request or toggle has passed its synchronizer and been taken.
  typedef enum int {OUTCOME_OLD, OUTCOME_NEW, OUTCOME_EITHER} sweep_outcome_t;

  function automatic sweep_outcome_t sweep_outcome(input real asserted);
    if (asserted < 1.5 * FAB_PERIOD_NS) return OUTCOME_OLD;
    if (asserted >= 1.5 * FAB_PERIOD_NS + 8.0 * pix_period_ns) return OUTCOME_NEW;
    return OUTCOME_EITHER;
  endfunction

  // STATUS AGAINST RESETS
  bit clear_toggle = 1'b0;         // parity of the CLEAR_STATUS writes, restarted at each sweep's fabric reset

  // a short field that sets GAP, DROPPED and LINE_ERROR
  task automatic sticky_field();
    video_field f;
    f = random_field(16, 10, 0);
    stimulus.add_gaps(f, 10, 0);
    f.unflagged_line = 3;
    f.stray_pixel = 1'b1;
    run_field(f);
  endtask

  task automatic expect_sticky(input logic [2:0] expected, input string when);
    logic [31:0] status;
    wait_fab(4);
    reg_read(ADDR_STATUS, status);
    if (status[4:2] !== expected)
      fail($sformatf("STATUS reads %08h %s, GAP, DROPPED and LINE_ERROR expected %03b", status, when, expected));
  endtask

  task automatic clear_status();
    reg_write(ADDR_CONTROL, 32'd2);
    clear_toggle = !clear_toggle;
  endtask

  // CLEAR_STATUS swept against the pixel reset, the fabric reset or both, at
  // eight points, each twice, with the parity above low and then high before
  // the write. The design keeps the toggle through a fabric reset and
  // returns it to 0 in a pixel reset, so the parity follows the toggle only
  // until the first reset; either way a clear is one toggle edge, and a
  // toggle edge taken during a pixel reset never clears bits set after it.
  task automatic status_sweep(input bit pixel, input bit fabric);
    logic [31:0] status;
    logic [31:0] unused;
    bit error;
    real asserted;
    sweep_outcome_t outcome;
    string name;
    name = pixel ? (fabric ? "both resets" : "the pixel reset") : "the fabric reset";
    use_geometry(16, 10);
    for (int step = 0; step < 16; step++) begin
      if (clear_toggle != step[0]) clear_status();
      sticky_field();
      expect_sticky(3'b111, "after a field with gaps, a stray pixel and an unflagged line");
      asserted = (step / 2) * FAB_PERIOD_NS * 0.8 + 1.3;
      outcome = sweep_outcome(asserted);
      fork
        ahb_access(1'b1, ADDR_CONTROL, 32'd2, 2, unused, error);
        begin
          @(negedge clk_fab);
          #(asserted);
          fork
            if (pixel) pixel_reset_now();
            if (fabric) fabric_reset_hold();
          join
        end
      join
      if (fabric) begin
        @(negedge clk_fab);
        rst_fab_n = 1'b1;
        staged_cleared();
        clear_toggle = 1'b0;
      end else if (!error) begin
        clear_toggle = !clear_toggle;
      end
      if (pixel) begin
        wait_status_clear(STATUS_PIX_RESET, 10);
        expect_sticky(3'b000, $sformatf("after %s", name));
      end else if (outcome == OUTCOME_OLD) begin
        expect_sticky(3'b111, $sformatf("after %s ahead of CLEAR_STATUS", name));
      end else if (outcome == OUTCOME_NEW) begin
        expect_sticky(3'b000, $sformatf("after %s behind CLEAR_STATUS", name));
      end else begin
        wait_fab(4);
        reg_read(ADDR_STATUS, status);
        if (status[4:2] != 3'b000 && status[4:2] != 3'b111)
          fail($sformatf("STATUS reads %08h after %s over CLEAR_STATUS, a partial clear", status, name));
      end

      // bits set after the reset stay set until the next clear
      write_set(set_geometry(staged_set, 16, 10), 1'b0);
      commit_stopped();
      sticky_field();
      expect_sticky(3'b111, $sformatf("from a field after %s", name));
      wait_pix(200);
      expect_sticky(3'b111, $sformatf("200 cycles after a field after %s", name));
      clear_status();
      expect_sticky(3'b000, $sformatf("after CLEAR_STATUS behind %s", name));
    end
  endtask

  // BACK-TO-BACK READS
  // One read in every clk_fab cycle, each address phase in the data phase of
  // the read before. The bus is driven here, so the AHB master must be idle.
  typedef int address_list_t[$];

  typedef struct {
    int address;
    logic [31:0] data;
    real at_ns;
  } burst_read_t;

  burst_read_t burst[$];

  task automatic read_back_to_back(input address_list_t order, input real end_ns);
    int step;
    int address;
    bit pending;
    if (ahb_issued != ahb_served) fail("bench: back-to-back reads started while the AHB master was busy");
    burst.delete();
    step = 0;
    address = 0;
    pending = 1'b0;
    forever begin
      @(negedge clk_fab);
      if (pending) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
          fail($sformatf("back-to-back read of %s not answered OKAY", register_name(address)));
        burst.push_back('{address, ahb_hrdata, $realtime});
      end
      if ($realtime >= end_ns) break;
      address = order[step % order.size()];
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_hwrite = 1'b0;
      ahb_hsize = 3'd2;
      ahb_haddr = 12'(address);
      pending = 1'b1;
      step++;
    end
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
  endtask

  // COUNTERS THROUGH A PIXEL RESET
  // Two 16 x 10 fields back to back, then rst_pix_n asserted 0 to 11 clk_pix
  // cycles after the second field's drain ends, with one counter read in
  // every clk_fab cycle from 12 clk_pix cycles before the reset. FIELD_COUNT
  // must read the first field's count, the second's or 0, and each event
  // count likewise one field's or 0. The first pass reads FIELD_COUNT alone,
  // the second the three event counts in turn.
  function automatic int field_counter(input video_field f, input int address);
    case (address)
      ADDR_KNEE_COUNT: return f.knee_count;
      ADDR_RECHECK_COUNT: return f.recheck_count;
      ADDR_CLIP_COUNT: return f.clip_count;
      default: return f.field_number;
    endcase
  endfunction

  task automatic snapshot_in_reset();
    video_field first;
    video_field second;
    address_list_t order;
    real drain_end;
    real asserted;
    int value;
    int read_count[2];
    int zero_reads[2];
    int first_reads[2];
    int second_reads[2];
    foreach (read_count[pass]) begin
      read_count[pass] = 0;
      zero_reads[pass] = 0;
      first_reads[pass] = 0;
      second_reads[pass] = 0;
    end
    pix_drive_point();
    pixel_reset_now();
    for (int pass = 0; pass < 2; pass++)
      for (int delay = 0; delay < 12; delay++) begin
        wait_status_clear(STATUS_PIX_RESET, 10);
        write_set(set_geometry(staged_set, 16, 10), 1'b0);
        commit_stopped();
        first = random_field(16, 10, 0);
        stimulus.add_clipped(first, 3);
        second = random_field(16, 10, 1);
        stimulus.add_clipped(second, 6);
        queue_field(first);
        queue_field(second);
        allow_all();
        while (!second.complete) @(negedge clk_pix);

        // The last pixel is taken at the rising edge after the falling edge
        // that offers it. The drain ends and the count request rises at the
        // rising edge a latency later.
        drain_end = second.last_accept_ns + (0.5 + latency) * pix_period_ns;
        asserted = drain_end + delay * pix_period_ns + pix_period_ns / 8.0;
        order.delete();
        if (pass == 0) order.push_back(ADDR_FIELD_COUNT);
        else begin
          order.push_back(ADDR_KNEE_COUNT);
          order.push_back(ADDR_RECHECK_COUNT);
          order.push_back(ADDR_CLIP_COUNT);
        end
        fork
          begin
            delay_until(asserted - 12.0 * pix_period_ns);
            read_back_to_back(order, asserted + 10.0 * FAB_PERIOD_NS);
          end
          begin
            delay_until(asserted);
            rst_pix_n = 1'b0;
            pixel_reset_hold(asserted);
          end
        join

        if (burst[0].data !== 32'(field_counter(first, burst[0].address)))
          fail($sformatf("bench: %s reads %0d at the start of the reads, not the first field's %0d",
                         register_name(burst[0].address), burst[0].data, field_counter(first, burst[0].address)));
        if (burst[burst.size() - 1].data !== 32'd0)
          fail($sformatf("%s reads %0d ten clk_fab cycles after rst_pix_n fell, not 0",
                         register_name(burst[burst.size() - 1].address), burst[burst.size() - 1].data));
        foreach (burst[k]) begin
          value = int'(burst[k].data);
          read_count[pass]++;
          if (value == 0) zero_reads[pass]++;
          else if (value == field_counter(second, burst[k].address)) second_reads[pass]++;
          else if (value == field_counter(first, burst[k].address)) first_reads[pass]++;
          else fail($sformatf("%s reads %0d, %0.1f clk_pix cycles into a pixel reset at the drain end + %0d, not 0, %0d or %0d",
                              register_name(burst[k].address), burst[k].data, (burst[k].at_ns - asserted) / pix_period_ns,
                              delay, field_counter(first, burst[k].address), field_counter(second, burst[k].address)));
        end
      end
    wait_status_clear(STATUS_PIX_RESET, 10);
    if (second_reads[0] == 0) fail("bench: no FIELD_COUNT read returned the second field's snapshot");
    $display("snapshot in reset: 24 pixel resets 0 to 11 clk_pix cycles after the drain; FIELD_COUNT read %0d times (0: %0d, field 1: %0d, field 2: %0d), the event counts %0d times (0: %0d, field 1: %0d, field 2: %0d)",
             read_count[0], zero_reads[0], first_reads[0], second_reads[0],
             read_count[1], zero_reads[1], first_reads[1], second_reads[1]);
  endtask

  // CLEAR_STATUS AHEAD OF A FABRIC RESET
  // A CLEAR_STATUS whose data phase ends at the clk_fab edge E with OKAY,
  // then rst_fab_n asserted 0.1 to 8.7 ns after E, held 8 clk_fab cycles and
  // released on a falling edge. STATUS is read 12 clk_fab cycles after the
  // release and GAP must read 0. A read of STATUS in place of the clear is
  // the control, after which GAP must still read 1.
  real clear_offsets[10] = '{0.1, 1.1, 2.1, 3.1, 4.1, 5.1, 6.1, 7.1, 8.1, 8.7};

  // a field with a one-cycle gap inside a luma line, which sets GAP alone
  function automatic video_field gap_field();
    video_field f;
    f = random_field(16, 10, 0);
    f.luma_gap_after[4 * 16 + 7] = 1;
    return f;
  endfunction

  task automatic transfer_then_fabric_reset(input bit write, input int address, input logic [31:0] data,
                                            input real offset, input string name);
    logic [31:0] unused;
    logic [31:0] status;
    bit error;
    fork
      ahb_access(write, address, data, 2, unused, error);
      begin
        // the address phase starts at this falling edge, and E is the second rising edge after it
        @(negedge clk_fab);
        @(posedge clk_fab);
        @(posedge clk_fab);
        #(offset);
        fabric_reset_hold();
      end
    join
    if (error) fail($sformatf("%s ahead of the fabric reset answered ERROR, not OKAY", name));
    @(negedge clk_fab);
    rst_fab_n = 1'b1;
    staged_cleared();
    wait_fab(11);
    reg_read(ADDR_STATUS, status);
    if (status[4:2] !== (write ? 3'b000 : 3'b001))
      fail($sformatf("STATUS reads %08h after %s and rst_fab_n %0.1f ns after its data phase, GAP expected %0d",
                     status, name, offset, write ? 0 : 1));
  endtask

  task automatic clear_before_fabric_reset();
    logic [31:0] status;
    write_set(set_geometry(staged_set, 16, 10), 1'b0);
    commit_stopped();
    foreach (clear_offsets[k]) begin
      run_field(gap_field());
      reg_read(ADDR_STATUS, status);
      if (status[4:2] !== 3'b001) fail($sformatf("STATUS reads %08h after a field with one gap, GAP alone expected", status));
      transfer_then_fabric_reset(1'b0, ADDR_STATUS, 32'd0, clear_offsets[k], "a read of STATUS");
      transfer_then_fabric_reset(1'b1, ADDR_CONTROL, 32'd2, clear_offsets[k], "CLEAR_STATUS");
    end
    $display("clear before fabric reset: rst_fab_n 0.1 to 8.7 ns after the data phase at %0d points, each after CLEAR_STATUS and after a read of STATUS",
             $size(clear_offsets));
  endtask

  // FABRIC RESET
  task automatic test_reset_fab();
    video_field f[2];
    video_field g;
    video_field last_field;
    coeff_set_t old_set;
    coeff_set_t new_set;
    logic [31:0] knee;
    logic [31:0] recheck;
    logic [31:0] count;
    logic [31:0] clip;
    logic [31:0] unused;
    bit error;
    real start;
    real asserted;
    sweep_outcome_t outcome;
    old_set = set_geometry(staged_set, 1280, 10);
    write_set(old_set, 1'b1);
    commit_stopped();

    // in mid-traffic, with a write and a read in the first cycle after the release
    f[0] = natural_field(1280, 10, 0, 20);
    f[1] = natural_field(1280, 10, 0, 20);
    queue_field(f[0]);
    queue_field(f[1]);
    allow_all();
    wait_lines_done(f[0], 4);
    fabric_reset_hold();
    reg_write_releasing(ADDR_K_CB, 32'd2000);
    reg_check(ADDR_K_CB, 32'd2000);
    check_staged();
    check_counters(f[0]);
    check_counters(f[1]);

    // The reset swept over a commit: the active set is always one whole set.
    // Where the specification fixes the outcome, the new set has another
    // geometry. Elsewhere both sets share it and either is accepted.
    old_set = set_geometry(reset_set(taps), 32, 10);
    write_set(old_set, 1'b1);
    commit_stopped();
    for (int step = 0; step < 16; step++) begin
      asserted = step * FAB_PERIOD_NS * 0.5 + 1.3;
      outcome = sweep_outcome(asserted);
      new_set = stimulus.set_variant(old_set, taps);
      if (outcome != OUTCOME_EITHER) new_set = set_geometry(new_set, 64, 12);
      write_set(new_set, 1'b1);
      fork
        ahb_access(1'b1, ADDR_CONTROL, 32'd1, 2, unused, error);
        begin
          @(negedge clk_fab);
          #(asserted);
          fabric_reset_hold();
        end
      join
      @(negedge clk_fab);
      rst_fab_n = 1'b1;
      staged_cleared();
      wait_status_clear(STATUS_COMMIT_PENDING, 10);
      if (outcome == OUTCOME_NEW) active_set = new_set;
      if (outcome == OUTCOME_EITHER) begin
        either_set = new_set;
        either_armed = 1'b1;
      end
      g = random_field(int'(active_set.width), int'(active_set.lines), step % 2);
      run_field(g);
      write_set(old_set, 1'b1);
      commit_stopped();
    end

    // the reset swept over a counter transfer: the counters are one whole snapshot
    for (int step = 0; step < 16; step++) begin
      g = random_field(32, 10, 0);
      stimulus.add_clipped(g, step + 3);
      queue_field(g);
      hold_after(g);
      while (!g.complete) @(negedge clk_pix);
      start = g.last_accept_ns + latency * pix_period_ns;
      delay_until(start + (step - 2) * FAB_PERIOD_NS * 0.75);
      fabric_reset_hold();
      @(negedge clk_fab);
      rst_fab_n = 1'b1;
      staged_cleared();
      wait_field_out(g);
      wait_fab(40);
      reg_read(ADDR_KNEE_COUNT, knee);
      reg_read(ADDR_RECHECK_COUNT, recheck);
      reg_read(ADDR_FIELD_COUNT, count);
      reg_read(ADDR_CLIP_COUNT, clip);
      if ({knee, recheck, count, clip} != '0
          && {knee, recheck, count, clip} != {32'(g.knee_count), 32'(g.recheck_count), 32'(g.field_number), 32'(g.clip_count)})
        fail($sformatf("counters %0d %0d %0d %0d after a fabric reset are neither zero nor the snapshot %0d %0d %0d %0d",
                       knee, recheck, count, clip, g.knee_count, g.recheck_count, g.field_number, g.clip_count));
      last_field = random_field(32, 10, 1);
      stimulus.add_clipped(last_field, 1);
      run_field(last_field);
    end

    status_sweep(1'b0, 1'b1);
    clear_before_fabric_reset();
  endtask

  // BOTH RESETS
  task automatic test_reset_both();
    video_field f[2];
    video_field g;
    video_field previous;
    coeff_set_t small_set;
    logic [31:0] knee;
    logic [31:0] recheck;
    logic [31:0] count;
    logic [31:0] clip;
    logic [31:0] unused;
    bit error;
    real start;
    use_geometry(1280, 10);
    f[0] = natural_field(1280, 10, 0, 20);
    f[1] = natural_field(1280, 10, 0, 20);
    queue_field(f[0]);
    queue_field(f[1]);
    allow_all();
    check_counters(f[0]);
    wait_lines_done(f[1], stimulus.range(1, 8));
    wait_pix(stimulus.range(0, 1000));

    // together, each at its minimum length, then a clean field
    fork
      begin
        @(negedge clk_fab);
        #(FAB_PERIOD_NS / 4.0);
        fork
          pixel_reset_now();
          fabric_reset_hold();
        join
      end
    join
    reg_write_releasing(ADDR_WIDTH, 32'd1280);
    wait_status_clear(STATUS_PIX_RESET, 10);
    check_staged();
    write_set(set_geometry(staged_set, 1280, 10), 1'b0);
    commit_stopped();
    g = natural_field(1280, 10, 1, 20);
    run_field(g);

    // rst_pix_n swept over a commit: cancelled, and the reset values are active
    small_set = set_geometry(staged_set, 32, 10);
    for (int step = 0; step < 10; step++) begin
      write_set(stimulus.set_variant(small_set, taps), 1'b1);
      fork
        reg_write(ADDR_CONTROL, 32'd1);
        begin
          @(negedge clk_fab);
          #(step * FAB_PERIOD_NS * 0.5 + 2.1);
          pixel_reset_now();
        end
      join
      wait_status_clear(STATUS_COMMIT_PENDING, 20);
      wait_status_clear(STATUS_PIX_RESET, 10);
      g = reset_geometry_field(1);
      queue_field(g);
      allow_all();
      wait_field_out(g);
      pix_drive_point();
      pixel_reset_now();
      wait_status_clear(STATUS_PIX_RESET, 10);
      write_set(small_set, 1'b1);
      commit_stopped();
    end

    // rst_pix_n swept over a counter transfer: the counters stay one whole snapshot
    previous = random_field(32, 10, 0);
    run_field(previous);
    for (int step = 0; step < 10; step++) begin
      g = random_field(32, 10, 0);
      stimulus.add_clipped(g, step + 3);
      queue_field(g);
      hold_after(g);
      while (!g.complete) @(negedge clk_pix);
      start = g.last_accept_ns + latency * pix_period_ns;
      delay_until(start + (step - 2) * FAB_PERIOD_NS * 0.5);
      pixel_reset_now();
      wait_fab(40);
      reg_read(ADDR_KNEE_COUNT, knee);
      reg_read(ADDR_RECHECK_COUNT, recheck);
      reg_read(ADDR_FIELD_COUNT, count);
      reg_read(ADDR_CLIP_COUNT, clip);
      // a pixel reset may clear them, since FIELD_COUNT counts from the pixel reset
      if ({knee, recheck, count, clip} != {32'(g.knee_count), 32'(g.recheck_count), 32'(g.field_number), 32'(g.clip_count)}
          && {knee, recheck, count, clip}
             != {32'(previous.knee_count), 32'(previous.recheck_count), 32'(previous.field_number), 32'(previous.clip_count)}
          && {knee, recheck, count, clip} != '0)
        fail($sformatf("counters %0d %0d %0d %0d after a pixel reset are neither zero nor a whole snapshot",
                       knee, recheck, count, clip));
      wait_status_clear(STATUS_PIX_RESET, 10);
      commit_stopped();
      previous = random_field(32, 10, 1);
      stimulus.add_clipped(previous, 1);
      run_field(previous);
    end

    status_sweep(1'b1, 1'b1);
  endtask

  // BIST
  logic [63:0] bist_memory[5][512];
  logic [63:0] bist_expected;
  bit bist_expected_known = 1'b0;
  longint bist_edge = 0;
  typedef struct {
    longint visible;
    logic [63:0] data;
  } bist_read_t;
  bist_read_t bist_reads[$];

  // one cycle of the BIST port; the inputs set here are sampled at the next edge k, and a
  // read shows its word at edge k + 3, four calls later
  task automatic bist_cycle(input bit write, input bit read, input int select, input int address,
                            input logic [63:0] data, input logic [63:0] mask);
    pix_drive_point();
    bist_edge++;
    while (bist_reads.size() > 0 && bist_reads[0].visible <= bist_edge) begin
      bist_expected = bist_reads[0].data;
      bist_expected_known = 1'b1;
      void'(bist_reads.pop_front());
    end
    if (bist_expected_known && bist_data_out !== bist_expected)
      fail($sformatf("bist_data_out %016h, expected %016h", bist_data_out, bist_expected));
    bist_select = 5'(select);
    bist_write = write;
    bist_read = read;
    bist_addr = 9'(address);
    bist_data_in = data;
    bist_mask = mask;
    if (write) begin
      for (int m = 0; m < 5; m++)
        if (select[m]) bist_memory[m][address] = (bist_memory[m][address] & ~mask) | (data & mask);
    end else if (read) begin
      for (int m = 0; m < 5; m++)
        if (select[m]) bist_reads.push_back('{bist_edge + 4, bist_memory[m][address]});
    end
  endtask

  function automatic logic [63:0] bist_pattern(input int macro, input int address);
    return {16'(address * 37 + macro), ~16'(address), 16'(address) ^ 16'hA5A5, 4'(macro), 3'd0, 9'(address)};
  endfunction

  task automatic test_bist();
    logic [63:0] data;
    logic [63:0] mask;
    logic [31:0] status;
    video_field f;
    real reset_time;
    longint give_up;
    use_geometry(640, 10);
    run_field(natural_field(640, 10, 0, 20));

    pix_drive_point();
    bist_en = 1'b1;
    bist_expected_known = 1'b0;
    repeat (5) bist_cycle(0, 0, 0, 0, '0, '0);
    for (int m = 0; m < 5; m++)
      for (int address = 0; address < 512; address++)
        bist_cycle(1, 0, 1 << m, address, bist_pattern(m, address), '1);

    // walking ones and zeros, masked writes and a write to all five
    for (int b = 0; b < 64; b++) begin
      bist_cycle(1, 0, 1 << (b % 5), b, 64'd1 << b, '1);
      bist_cycle(1, 0, 1 << ((b + 2) % 5), 100 + b, ~(64'd1 << b), '1);
    end
    for (int k = 0; k < 64; k++) begin
      data = {stimulus.word(), stimulus.word()};
      mask = {stimulus.word(), stimulus.word()};
      bist_cycle(1, 0, 1 << (k % 5), 200 + k, data, mask);
    end
    bist_cycle(1, 0, 5'b11111, 511, 64'hDEAD_BEEF_0123_4567, '1);
    bist_cycle(1, 0, 5'b11111, 300, 64'h5555_AAAA_3333_CCCC, 64'hFFFF_0000_FFFF_0000);

    // back-to-back reads of every address
    for (int m = 0; m < 5; m++)
      for (int address = 0; address < 512; address++)
        bist_cycle(0, 1, 1 << m, address, {stimulus.word(), stimulus.word()}, {stimulus.word(), stimulus.word()});

    // a write and a read in the same cycle perform the write only
    repeat (4) bist_cycle(0, 0, 0, 0, '0, '0);
    bist_cycle(1, 1, 5'b00100, 17, 64'h0F0F_0F0F_F0F0_F0F0, '1);
    repeat (4) bist_cycle(0, 0, 0, 0, '0, '0);
    bist_cycle(0, 1, 5'b00100, 17, '0, '0);
    repeat (5) bist_cycle(0, 0, 0, 0, '0, '0);

    pix_drive_point();
    bist_en = 1'b0;
    bist_select = '0;
    wait_pix(6);

    // scan mode with scan_en low: the pixel reset bypasses its synchronizer
    pix_drive_point();
    scan_mode = 1'b1;
    wait_fab(4);
    reg_read(ADDR_STATUS, status);
    if (status[STATUS_PIX_RESET]) fail("STATUS.PIX_RESET set in scan mode with rst_pix_n high");
    pix_drive_point();
    reset_time = $realtime;
    rst_pix_n = 1'b0;
    wait_fab(4);
    reg_read(ADDR_STATUS, status);
    if (!status[STATUS_PIX_RESET]) fail("STATUS.PIX_RESET clear in scan mode with rst_pix_n low");
    pixel_reset_hold(reset_time);
    wait_status_clear(STATUS_PIX_RESET, 10);

    // Chroma lines 0 to 4 go to the five macros in turn, but scan mode holds every macro
    // disabled, so the words written over BIST above must read back unchanged.
    f = natural_field(128, 10, 0, 0);
    queue_field(f);
    chroma_allowed = f.serial + 1;
    give_up = pix_cycle + 2000;
    while (f.chroma_done_cycle[4] < 0 && pix_cycle < give_up) @(negedge clk_pix);
    if (f.chroma_done_cycle[4] < 0) fail("chroma lines 0 to 4 not taken in scan mode");
    wait_pix(8);
    pix_drive_point();
    scan_mode = 1'b0;

    pix_drive_point();
    bist_en = 1'b1;
    bist_expected_known = 1'b0;
    repeat (5) bist_cycle(0, 0, 0, 0, '0, '0);
    for (int m = 0; m < 5; m++)
      for (int address = 0; address < 512; address++)
        bist_cycle(0, 1, 1 << m, address, '0, '0);
    repeat (5) bist_cycle(0, 0, 0, 0, '0, '0);
    pix_drive_point();
    bist_en = 1'b0;
    bist_select = '0;
    wait_pix(6);

    // drop the chroma of the field that never started
    pix_drive_point();
    pixel_reset_now();
    wait_status_clear(STATUS_PIX_RESET, 10);
    use_geometry(640, 10);
    run_field(natural_field(640, 10, 1, 20));
  endtask

  // LEGALIZE
  // A proc amp gain of 2 at 45 degrees of hue: on flat Cb 0 and Cr 1023 at luma 264, B
  // saturates at -2048 and so does B - Y, so the bypassed knee gives B = -1784, not -2048.
  localparam logic [29:0] WIDE_CASE = {10'd264, 10'd0, 10'd1023};

  function automatic coeff_set_t wide_set(input coeff_set_t base);
    coeff_set_t set;
    set = base;
    set.chroma_m00 = 14'sd5793;
    set.chroma_m01 = -14'sd5793;
    set.chroma_m10 = 14'sd5793;
    set.chroma_m11 = 14'sd5793;
    return set;
  endfunction

  // the model against the worked example, so that the bench cannot agree with a wrong model
  function automatic void check_wide_case(input coeff_set_t set);
    int cb_p;
    int cr_p;
    int rgb[3];
    int bent[3];
    procamp_chroma(int'(WIDE_CASE[19:10]) - 512, int'(WIDE_CASE[9:0]) - 512, set, cb_p, cr_p);
    ycc_to_rgb(procamp_luma(int'(WIDE_CASE[29:20]), set), cb_p, cr_p, set, rgb);
    void'(knee(int'(WIDE_CASE[29:20]), rgb, set, 1'b1, bent));
    if (rgb[2] != -2048 || bent[2] != -1784)
      fail($sformatf("bench: the wide case gives B %0d and %0d through the bypassed knee, not -2048 and -1784",
                     rgb[2], bent[2]));
  endfunction

  // whether the field's video would differ under another LEGALIZE
  function automatic bit legalize_matters(input video_field f, input legalize_t other);
    logic [19:0] video[];
    int knee_count;
    int recheck_count;
    int clip_count;
    model_field(f.set, other, taps, f.identity, f.luma, f.cb, f.cr, video, knee_count, recheck_count, clip_count);
    return video != f.video;
  endfunction

  // a pixel of the field that would leave otherwise under another LEGALIZE
  function automatic bit pixel_matters(input video_field f, input legalize_t other, input int index);
    logic [19:0] video[];
    int knee_count;
    int recheck_count;
    int clip_count;
    model_field(f.set, other, taps, f.identity, f.luma, f.cb, f.cr, video, knee_count, recheck_count, clip_count);
    return video[index] != f.video[index];
  endfunction

  task automatic legalize_register();
    logic [31:0] data[8];
    video_field f;
    data = '{32'hFFFF_FFFF, 32'hFFFF_FFFC, 32'h0000_0001, 32'h0000_0002, 32'h8000_0003, 32'h0000_0000,
             stimulus.word(), stimulus.word()};

    // the reset value, then the two bits and nothing else
    reg_check(ADDR_ID, 32'h4D47_4C03);
    reg_check(ADDR_LEGALIZE, staged_value(ADDR_LEGALIZE));
    foreach (data[k]) begin
      reg_write(ADDR_LEGALIZE, data[k]);
      reg_check(ADDR_LEGALIZE, {30'd0, data[k][1:0]});
    end
    ahb_write_then_read(ADDR_LEGALIZE, 32'h0000_0002);
    ahb_write_then_read(ADDR_LEGALIZE, 32'hFFFF_FFFD);
    reg_write(ADDR_K_CR, 32'hFFFF_FFFF);
    reg_write(ADDR_LEGALIZE + 4, 32'hFFFF_FFFF);
    check_staged();
    reg_check(ADDR_LEGALIZE + 4, 32'd0);

    // cleared by the fabric reset
    reg_write(ADDR_LEGALIZE, 32'd3);
    fabric_reset_now();
    check_staged();
    reg_check(ADDR_LEGALIZE, 32'd0);

    // refused while a commit on the stopped channel is pending
    write_set(set_geometry(staged_set, 64, 10), 1'b0);
    reg_write(ADDR_LEGALIZE, 32'd1);
    reg_write(ADDR_CONTROL, 32'd1);
    reg_write_refused(ADDR_LEGALIZE, 32'd2);
    wait_status_clear(STATUS_COMMIT_PENDING, 40);
    active_set = staged_set;
    active_legalize = staged_legalize;
    reg_check(ADDR_LEGALIZE, 32'd1);
    run_field(random_field(64, 10, 0));

    // the pixel reset returns both active bits to 0, with the staged ones kept
    reg_write(ADDR_LEGALIZE, 32'd3);
    commit_stopped();
    pix_drive_point();
    pixel_reset_now();
    wait_status_clear(STATUS_PIX_RESET, 10);
    f = reset_geometry_field(2);
    queue_field(f);
    allow_all();
    wait_field_out(f);
    if (!legalize_matters(f, 2'b11)) fail($sformatf("bench: field %0d would leave the same with LEGALIZE 3", f.serial));
    pix_drive_point();
    pixel_reset_now();
    wait_status_clear(STATUS_PIX_RESET, 10);
    reg_check(ADDR_LEGALIZE, 32'd3);
  endtask

  // each bit alone and both, on the gamut cases and the wide case
  task automatic legalize_cases();
    coeff_set_t base;
    coeff_set_t sets[2];
    logic [29:0] cases[$];
    video_field f;
    legalize_t legalize;
    load_cases();
    cases = gamut_cases;
    cases.push_back(WIDE_CASE);
    base = set_geometry(reset_set(taps), 1024, 10);
    sets[0] = base;
    sets[1] = wide_set(base);
    check_wide_case(sets[1]);
    foreach (sets[k])
      for (int bits = 1; bits < 4; bits++) begin
        legalize = legalize_t'(bits);
        write_set(sets[k], 1'b0);
        reg_write(ADDR_LEGALIZE, 32'(bits));
        commit_stopped();
        f = make_field(1024, 10, bits % 2);
        stimulus.fill_cases(f, cases, 5 * k);
        run_field(f);
        if (legalize.knee_bypass) reg_check(ADDR_KNEE_COUNT, 32'd0);
        if (legalize.recheck_bypass) reg_check(ADDR_RECHECK_COUNT, 32'd0);
        if (!legalize_matters(f, '0) || !legalize_matters(f, legalize ^ 2'b01)
            || !legalize_matters(f, legalize ^ 2'b10))
          fail($sformatf("bench: field %0d would leave the same with another LEGALIZE", f.serial));
      end
  endtask

  // A fabric reset asserted in each pixel cycle from the address phase of a commit until well
  // after its take. The old and the new set differ in LEGALIZE as well, and the new LEGALIZE is
  // never 0, so that a bit cleared early beside the new coefficients shows as a mix.
  task automatic legalize_reset_sweep();
    coeff_set_t old_set;
    coeff_set_t new_set;
    legalize_t old_legalize;
    legalize_t new_legalize;
    video_field g;
    logic [31:0] unused;
    bit error;
    real asserted;
    sweep_outcome_t outcome;
    old_set = set_geometry(reset_set(taps), 32, 10);
    for (int step = 0; step < 18; step++) begin
      new_legalize = legalize_t'(1 + step % 3);
      old_legalize = legalize_t'((int'(new_legalize) + 1 + (step / 3) % 3) % 4);
      write_set(old_set, 1'b1);
      reg_write(ADDR_LEGALIZE, 32'(old_legalize));
      commit_stopped();

      asserted = step * pix_period_ns + 1.3;
      outcome = sweep_outcome(asserted);
      new_set = stimulus.set_variant(old_set, taps);
      if (outcome != OUTCOME_EITHER) new_set = set_geometry(new_set, 64, 12);
      write_set(new_set, 1'b1);
      reg_write(ADDR_LEGALIZE, 32'(new_legalize));
      fork
        ahb_access(1'b1, ADDR_CONTROL, 32'd1, 2, unused, error);
        begin
          @(negedge clk_fab);
          #(asserted);
          fabric_reset_hold();
        end
      join
      @(negedge clk_fab);
      rst_fab_n = 1'b1;
      staged_cleared();
      wait_status_clear(STATUS_COMMIT_PENDING, 10);
      if (outcome == OUTCOME_NEW) begin
        active_set = new_set;
        active_legalize = new_legalize;
      end
      if (outcome == OUTCOME_EITHER) begin
        either_set = new_set;
        either_legalize = new_legalize;
        either_armed = 1'b1;
      end
      g = random_field(int'(active_set.width), int'(active_set.lines), step % 2);
      run_field(g);
      if (!legalize_matters(g, (outcome == OUTCOME_NEW) ? old_legalize : new_legalize))
        fail($sformatf("bench: field %0d would leave the same with the other LEGALIZE", g.serial));

      // the cleared staged set, committed with only its geometry written
      reg_check(ADDR_LEGALIZE, 32'd0);
      write_set(set_geometry(staged_set, 32, 10), 1'b0);
      commit_stopped();
      g = random_field(32, 10, 0);
      run_field(g);
      if (!legalize_matters(g, new_legalize))
        fail($sformatf("bench: field %0d would leave the same with LEGALIZE %0d", g.serial, new_legalize));
    end
  endtask

  // Bypass changes at commits in back-to-back traffic. Every line begins and ends with a
  // saturated patch, so the last pixel of each field and the first of the next are out of
  // gamut and leave otherwise under the other setting.
  function automatic video_field edged_field(input int identity);
    video_field f;
    int pairs;
    f = natural_field(128, 10, identity, 20);
    pairs = 64;
    for (int n = 0; n < 10; n++)
      for (int x = 0; x < 8; x++) begin
        f.luma[n * 128 + x] = 264;
        f.luma[n * 128 + 120 + x] = 700;
      end
    for (int j = 0; j < 5; j++)
      for (int i = 0; i < 4; i++) begin
        f.cb[j * pairs + i] = 0;
        f.cr[j * pairs + i] = 1023;
        f.cb[j * pairs + 60 + i] = 1023;
        f.cr[j * pairs + 60 + i] = 0;
      end
    return f;
  endfunction

  task automatic legalize_in_traffic();
    localparam int FIELDS = 7;
    legalize_t settings[FIELDS];
    video_field f[FIELDS];
    settings = '{2'b00, 2'b11, 2'b01, 2'b11, 2'b10, 2'b11, 2'b00};
    write_set(set_geometry(reset_set(taps), 128, 10), 1'b0);
    reg_write(ADDR_LEGALIZE, 32'(settings[0]));
    commit_stopped();
    for (int k = 0; k < FIELDS; k++) begin
      f[k] = edged_field(k % 2);
      queue_field(f[k]);
    end
    allow_all();

    // the staged bits change well before the commit, which a field in progress must not see
    for (int k = 0; k + 1 < FIELDS; k++) begin
      wait_lines_done(f[k], 1);
      reg_write(ADDR_LEGALIZE, 32'(settings[k + 1]));
      commit_in_field(f[k], 3);
      reg_write_refused(ADDR_LEGALIZE, 32'(~settings[k + 1]));
      reg_check(ADDR_LEGALIZE, 32'(settings[k + 1]));
      check_counters(f[k]);
    end
    check_counters(f[FIELDS - 1]);

    for (int k = 0; k + 1 < FIELDS; k++) begin
      if (f[k].legalize !== settings[k])
        fail($sformatf("bench: field %0d was given LEGALIZE %0d", f[k].serial, f[k].legalize));
      if (!pixel_matters(f[k], settings[k + 1], f[k].video.size() - 1) || !pixel_matters(f[k + 1], settings[k], 0))
        fail($sformatf("bench: the pixels on each side of the start of field %0d leave the same with either LEGALIZE",
                       f[k + 1].serial));
    end
  endtask

  task automatic test_legalize();
    legalize_register();
    legalize_cases();
    legalize_reset_sweep();
    legalize_in_traffic();
  endtask

  // RANDOM MIX
  task automatic test_random();
    video_field f;
    video_field previous;
    coeff_set_t set;
    int width;
    int lines;
    bit during;
    previous = null;
    use_geometry(640, 10);
    for (int count = 0; count < 7; count++) begin
      width = stimulus.percent(30) ? 4 * stimulus.range(4, 480) : 4 * stimulus.range(4, 160);
      lines = 2 * stimulus.range(5, 8);
      set = stimulus.set_random(set_geometry(staged_set, width, lines), taps, stimulus.percent(30));
      if (previous != null) wait_lines_done(previous, 1);
      during = previous != null && stimulus.percent(50)
               && (previous.lines - previous.lines_done) * previous.width > 6000;
      if (during) begin
        write_set(set, 1'b0);
        commit_in_field(previous, 0);
      end else begin
        if (previous != null) begin
          check_counters(previous);
          wait_pix(stimulus.range(0, 400));
        end
        write_set(set, 1'b0);
        commit_stopped();
      end
      f = stimulus.percent(50) ? random_field(width, lines, stimulus.range(0, 1))
                             : natural_field(width, lines, stimulus.range(0, 1), 30);
      stimulus.add_gaps(f, stimulus.percent(50) ? stimulus.range(1, 4) : 0, stimulus.range(0, 30));
      f.line_gap = stimulus.percent(30) ? stimulus.range(1, 30) : 0;
      f.field_gap = stimulus.range(0, 200);
      f.chroma_timing = stimulus.percent(40) ? CHROMA_LATE : CHROMA_EARLY;
      queue_field(f);
      $display("random field %0d: %0dx%0d, %s chroma, commit %s", f.serial, width, lines,
               f.chroma_timing == CHROMA_LATE ? "late" : "early", during ? "during the field before" : "on a stopped channel");
      if (during) begin
        // the counters of the field in progress are read before the next one can end
        check_counters(previous);
        hold_after(f);
        wait_lines_done(f, 1);
        wait_status_clear(STATUS_COMMIT_PENDING, 10);
      end else hold_after(f);
      previous = f;
    end
    check_counters(previous);
  endtask

  // RUN
  // A run may hold several tests, separated by commas, which follow each other after one power-up.
  function automatic void split_tests(input string list, output string names[$]);
    int first;
    names.delete();
    first = 0;
    for (int k = 0; k <= list.len(); k++)
      if (k == list.len() || list[k] == ",") begin
        names.push_back(list.substr(first, k - 1));
        first = k + 1;
      end
  endfunction

  initial begin
    int seed;
    real limit_us;
    string names[$];
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    stimulus = new(seed);
    split_tests(test_name, names);
    limit_us = 0.0;
    foreach (names[k])
      case (names[k])
        "bist", "commit": limit_us += 600.0;
        "legalize", "legalize_register", "legalize_cases", "legalize_reset", "legalize_traffic": limit_us += 1200.0;
        "gaps", "reset_pix": limit_us += 900.0;
        "workload", "reset_both", "random": limit_us += 2500.0;
        default: limit_us += 1400.0;
      endcase
    fork
      begin
        #(limit_us * 1000.0);
        $display("watchdog: %0d fields queued, luma at field %0d line %0d pixel %0d, chroma at field %0d line %0d pair %0d",
                 fields.size(), luma_field, luma_line, luma_pixel, chroma_field, chroma_line, chroma_pair);
        $display("watchdog: %0d pixels in flight, AHB request %0d served %0d, vin_y_ready %b vin_c_ready %b",
                 in_flight.size(), ahb_issued, ahb_served, vin_y_ready, vin_c_ready);
        $display("BENCH FAIL: %s: watchdog after %0.0f us", test_name, limit_us);
        $finish;
      end
    join_none

    power_up();
    find_probes();
    foreach (names[k]) begin
      if (names[k].len() >= 8 && names[k].substr(0, 7) == "legalize") legalize_checked = 1'b1;
      case (names[k])
        "workload": test_workload();
        "idle": test_idle();
        "formats": test_formats();
        "gamut": test_gamut();
        "gaps": test_gaps();
        "chroma_timing": test_chroma_timing();
        "commit": test_commit();
        "reset_pix": test_reset_pix();
        "reset_fab": test_reset_fab();
        "reset_both": test_reset_both();
        "bist": test_bist();
        "random": test_random();
        "legalize": test_legalize();
        "legalize_register": legalize_register();
        "legalize_cases": legalize_cases();
        "legalize_reset": legalize_reset_sweep();
        "legalize_traffic": legalize_in_traffic();
        default: fail($sformatf("unknown test %s", names[k]));
      endcase
    end

    wait_pix(2 * latency);
    if (in_flight.size() != 0) fail($sformatf("%0d accepted pixels never left", in_flight.size()));
    if (latency_max < 0) fail("no pixel left the design, so the latency was not measured");
    else $display("FIGURE latency_cycles %0d", latency_max);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %s: %0d errors", test_name, error_count);
    $finish;
  end

endmodule
