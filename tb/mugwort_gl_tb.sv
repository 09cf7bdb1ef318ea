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
      commit_armed = 1'b0;
    end
    f.started = 1'b1;
    f.start_cycle = pix_cycle;
    luma_started = f.serial;
    f.set = active_set;
    if (int'(active_set.width) != f.width || int'(active_set.lines) != f.lines)
      fail($sformatf("bench: field %0d is %0dx%0d but the active set is %0dx%0d",
                     f.serial, f.width, f.lines, active_set.width, active_set.lines));
    model_field(f.set, taps, f.identity, f.luma, f.cb, f.cr, f.video, f.knee_count, f.recheck_count);
    if (either_armed) begin
      f.either = 1'b1;
      f.other_set = either_set;
      model_field(f.other_set, taps, f.identity, f.luma, f.cb, f.cr, f.other_video, f.other_knee_count,
                  f.other_recheck_count);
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
    bit read_behind;               // a read of the same address in the write's data phase
    response_t response;
    bit check_value;
    logic [31:0] expected;
  } ahb_request_t;

  ahb_request_t ahb_request;
  int ahb_issued = 0;
  int ahb_served = 0;
  logic [31:0] ahb_read_data;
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
    if (request.read_behind) ahb_hwrite = 1'b0;
    else begin
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_haddr = 12'(stimulus.word());
    end
    ahb_read_data = ahb_hrdata;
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
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) fail($sformatf("read behind a write of %s not answered OKAY", name));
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
    ahb_request = '{write, address, data, size, 1'b0, 1'b0, response, check_value, expected};
    ahb_issued++;
    wait (ahb_served == ahb_issued);
  endtask

  task automatic ahb_access(input bit write, input int address, input logic [31:0] data, input int size,
                            output logic [31:0] read_data, output bit error);
    ahb_request_wait(write, address, data, size, EXPECT_ANY, 1'b0, 32'd0);
    read_data = ahb_read_data;
    error = ahb_error;
  endtask

  task automatic reg_write(input int address, input logic [31:0] data);
    ahb_request_wait(1'b1, address, data, 2, EXPECT_OKAY, 1'b0, 32'd0);
    if (!ahb_error && is_staged(address, taps)) staged_set = staged_write(staged_set, address, data, taps);
  endtask

  // the write in the first cycle after rst_fab_n rises
  task automatic reg_write_releasing(input int address, input logic [31:0] data);
    ahb_request = '{1'b1, address, data, 2, 1'b1, 1'b0, EXPECT_OKAY, 1'b0, 32'd0};
    ahb_issued++;
    wait (ahb_served == ahb_issued);
    staged_set = staged_write(reset_set(taps), address, data, taps);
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
    staged_set = staged_write(staged_set, address, data, taps);
    ahb_request = '{1'b1, address, data, 2, 1'b0, 1'b1, EXPECT_OKAY, 1'b1, staged_read(staged_set, address, taps)};
    ahb_issued++;
    wait (ahb_served == ahb_issued);
  endtask

  // every staged register against the bench's copy
  task automatic check_staged();
    for (int address = STAGED_FIRST; address <= STAGED_LAST; address += 4)
      if (is_staged(address, taps)) reg_check(address, staged_read(staged_set, address, taps));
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
  endtask

  // during a field the commit is taken when the field has drained
  task automatic commit_in_field(input video_field f, input int at_line);
    wait_lines_done(f, at_line);
    reg_write(ADDR_CONTROL, 32'd1);
    if (!f.started || f.complete) fail("bench: the commit meant for the middle of a field came outside it");
    armed_set = staged_set;
    commit_armed = 1'b1;
  endtask

  // the snapshot of a field has arrived some cycles after its last pixel left
  task automatic check_counters(input video_field f);
    int knee;
    int recheck;
    wait_field_out(f);
    wait_fab(40);
    knee = (f.either && !f.matches_set) ? f.other_knee_count : f.knee_count;
    recheck = (f.either && !f.matches_set) ? f.other_recheck_count : f.recheck_count;
    reg_check(ADDR_KNEE_COUNT, 32'(knee));
    reg_check(ADDR_RECHECK_COUNT, 32'(recheck));
    reg_check(ADDR_FIELD_COUNT, 32'(f.field_number % 65536));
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
    staged_set = reset_set(taps);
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
    staged_set = reset_set(taps);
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
    saved = staged_set;

    // read-only, unmapped and unused bits
    reg_write(ADDR_ID, 32'hFFFF_FFFF);
    reg_check(ADDR_ID, ID_VALUE);
    reg_write(ADDR_PARAMS, 32'h0);
    reg_check(ADDR_PARAMS, params_value);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_check(ADDR_STATUS, 32'd0);
    reg_check(ADDR_CONTROL, 32'd0);
    for (int address = 'h068; address < 'h080; address += 4) begin
      reg_write(address, 32'hFFFF_FFFF);
      reg_check(address, 32'd0);
    end
    for (int address = 'h0F0; address < 'h200; address += 'h14) begin
      if (address >= ADDR_KNEE_COUNT && address <= ADDR_FIELD_COUNT) continue;
      reg_write(address, 32'hA5A5_5A5A);
      reg_check(address, 32'd0);
    end
    reg_write(ADDR_KNEE_COUNT, 32'hFFFF_FFFF);
    reg_check(ADDR_KNEE_COUNT, 32'd0);
    reg_check(ADDR_FIELD_COUNT, 32'd0);

    // every staged register with random data and its complement
    for (int round = 0; round < 2; round++)
      for (int address = STAGED_FIRST; address <= STAGED_LAST; address += 4) begin
        value = (round == 0) ? stimulus.word() : ~staged_read(staged_set, address, taps);
        reg_write(address, value);
        reg_check(address, staged_read(staged_set, address, taps));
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
  bit clear_toggle = 1'b0;         // parity of the CLEAR_STATUS writes since the fabric reset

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
  // eight points, each once with the clear toggle low before the write and
  // once high. A fall of the toggle in a fabric reset is no clear, and a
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
        staged_set = reset_set(taps);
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
      staged_set = reset_set(taps);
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
      queue_field(g);
      hold_after(g);
      while (!g.complete) @(negedge clk_pix);
      start = g.last_accept_ns + latency * pix_period_ns;
      delay_until(start + (step - 2) * FAB_PERIOD_NS * 0.75);
      fabric_reset_hold();
      @(negedge clk_fab);
      rst_fab_n = 1'b1;
      staged_set = reset_set(taps);
      wait_field_out(g);
      wait_fab(40);
      reg_read(ADDR_KNEE_COUNT, knee);
      reg_read(ADDR_RECHECK_COUNT, recheck);
      reg_read(ADDR_FIELD_COUNT, count);
      if ({knee, recheck, count} != '0 && {knee, recheck, count} != {32'(g.knee_count), 32'(g.recheck_count), 32'(g.field_number)})
        fail($sformatf("counters %0d %0d %0d after a fabric reset are neither zero nor the snapshot %0d %0d %0d",
                       knee, recheck, count, g.knee_count, g.recheck_count, g.field_number));
      last_field = random_field(32, 10, 1);
      run_field(last_field);
    end

    status_sweep(1'b0, 1'b1);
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
      // a pixel reset may clear them, since FIELD_COUNT counts from the pixel reset
      if ({knee, recheck, count} != {32'(g.knee_count), 32'(g.recheck_count), 32'(g.field_number)}
          && {knee, recheck, count} != {32'(previous.knee_count), 32'(previous.recheck_count), 32'(previous.field_number)}
          && {knee, recheck, count} != '0)
        fail($sformatf("counters %0d %0d %0d after a pixel reset are neither zero nor a whole snapshot", knee, recheck, count));
      wait_status_clear(STATUS_PIX_RESET, 10);
      commit_stopped();
      previous = random_field(32, 10, 1);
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
  initial begin
    int seed;
    real limit_us;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    stimulus = new(seed);
    case (test_name)
      "bist", "commit": limit_us = 600.0;
      "gaps", "reset_pix": limit_us = 900.0;
      "workload", "reset_both", "random": limit_us = 2500.0;
      default: limit_us = 1400.0;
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
    case (test_name)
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
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_pix(2 * latency);
    if (in_flight.size() != 0) fail($sformatf("%0d accepted pixels never left", in_flight.size()));
    if (latency_max < 0) fail("no pixel left the design, so the latency was not measured");
    else $display("FIGURE latency_cycles %0d", latency_max);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %s: %0d errors", test_name, error_count);
    $finish;
  end

endmodule
