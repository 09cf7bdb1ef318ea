// Checkers that hold the knee's skip gates to the model's decision.
package mg_knee_gate_pkg;

  import mg_model_pkg::*;

  int unsigned vector_edges = 0;           // pixels loaded into stage 1
  int unsigned operand_edges [3] = '{0, 0, 0};
  int unsigned recip_edges = 0;            // pixels loaded into stage 2
  int unsigned component_edges [3] = '{0, 0, 0};
  int unsigned forced_edges = 0;           // any of the eight with SCE high
  bit [7:0]    found = '0;                 // vector, operands, reciprocal, components

  function automatic logic [2:0] knee_skips(input int y, input int samples[3], input mg_pkg::coeff_set_t set);
    logic [2:0] skip;
    for (int c = 0; c < 3; c++) begin
      int difference;
      difference = sat(samples[c] - y);
      skip[c] = headroom(y, difference, set) >= 2 * magnitude(difference);
    end
    return skip;
  endfunction

endpackage

module mg_knee_skip_probe (
  input wire        clk,
  input wire        rst_n,
  input wire        advance,
  input wire        in_valid,
  input wire [11:0] in_y,
  input wire [11:0] in_r,
  input wire [11:0] in_g,
  input wire [11:0] in_b,
  input wire [9:0]  gamut_high,
  input wire [9:0]  gamut_low,
  input wire [6:1]  stage_valid,
  input wire [2:0]  operand_enable,
  input wire [2:0]  reciprocal_enable
);

  import mg_model_pkg::*;

  bit         enabled = 1'b0;
  logic [2:0] decided;             // decision for the pixel in stage 1
  longint     components = 0;
  longint     skipped = 0;
  longint     pixels = 0;
  longint     whole_pixels = 0;    // all three components skipped

  initial begin
    enabled = $test$plusargs("knee_skip_probes");
    if (enabled) $display("knee skip probes: skip gates checked in %m");
  end

  function automatic logic [2:0] model_decision();
    mg_pkg::coeff_set_t set;
    int samples [3];
    int y;
    set = mg_pkg::coeff_reset(11);
    set.gamut_high = gamut_high;
    set.gamut_low = gamut_low;
    y = int'($signed(in_y));
    samples[0] = int'($signed(in_r));
    samples[1] = int'($signed(in_g));
    samples[2] = int'($signed(in_b));
    return mg_knee_gate_pkg::knee_skips(y, samples, set);
  endfunction

  // GATE ENABLES
  // Both gates must be closed whenever their stage takes no pixel. The reset
  // comes from a synchronizer and is unknown until its first edges.
  always @(posedge clk or negedge rst_n) begin
    if (rst_n !== 1'b1) begin
      decided <= '0;
    end else if (enabled) begin
      logic [2:0] skip;
      if (advance && in_valid) begin
        skip = model_decision();
        if (operand_enable !== ~skip)
          $error("knee skip probe: operand gates %b for y %0d, R %0d, G %0d, B %0d, limits %0d and %0d, where the model skips %b",
                 operand_enable, $signed(in_y), $signed(in_r), $signed(in_g), $signed(in_b), gamut_low, gamut_high, skip);
        components += 3;
        skipped += $countones(skip);
        pixels++;
        if (skip == 3'b111) whole_pixels++;
        decided <= skip;
      end else if (operand_enable !== 3'b000) begin
        $error("knee skip probe: operand gates %b open without an advancing pixel", operand_enable);
      end

      if (advance && stage_valid[1]) begin
        if (reciprocal_enable !== ~decided)
          $error("knee skip probe: reciprocal gates %b where the model skips %b", reciprocal_enable, decided);
      end else if (reciprocal_enable !== 3'b000) begin
        $error("knee skip probe: reciprocal gates %b open without an advancing pixel", reciprocal_enable);
      end
    end
  end

  final if (enabled)
    $display("knee skip probes: %0d of %0d components skipped, %0d of %0d pixels skipped in all three", skipped, components,
             whole_pixels, pixels);

endmodule

// GATE CELLS
// The mutant check simulates a flat netlist in which the knee's signals have
// no names, so the checker above is never bound there. The knee's clock gate
// cells keep their instance paths, and their edges carry the same decisions.
module mg_knee_gate_counter (
  input wire GCLK,
  input wire SCE
);

  int role = -1;
  string path;
  string knee = "mugwort_gl_tb.dut.u_knee.";

  // Kept at module level, because locals in the initial block would add its
  // scope name to %m.
  initial begin
    path = $sformatf("%m");
    if (path == {knee, "u_gate_vector.u_cell.u_knee_gate_counter"}) role = 0;
    if (path == {knee, "u_gate_recip.u_cell.u_knee_gate_counter"}) role = 4;
    for (int c = 0; c < 3; c++) begin
      if (path == $sformatf("%sg_operand[%0d].u_gate_operand.u_cell.u_knee_gate_counter", knee, c)) role = 1 + c;
      if (path == $sformatf("%sg_recip_component[%0d].u_gate_component.u_cell.u_knee_gate_counter", knee, c))
        role = 5 + c;
    end
    if (role >= 0) mg_knee_gate_pkg::found[role] = 1'b1;
  end

  always @(posedge GCLK) if (role >= 0) begin
    if (SCE !== 1'b0) mg_knee_gate_pkg::forced_edges++;
    else if (role == 0) mg_knee_gate_pkg::vector_edges++;
    else if (role < 4) mg_knee_gate_pkg::operand_edges[role - 1]++;
    else if (role == 4) mg_knee_gate_pkg::recip_edges++;
    else mg_knee_gate_pkg::component_edges[role - 5]++;
  end

endmodule

// PIXEL CHECKER
// Each pixel that loads stage 1 is the oldest luma pixel accepted since the
// last pixel reset that has not loaded it yet. Its knee inputs are rebuilt
// from the field's codes with the model's functions, for the set the bench
// expects and, on a field that may take either set, for the other one too.
module mg_knee_pixel_probe (
  input wire clk_pix,
  input wire rst_pix_n
);

  import mg_pkg::*;
  import mg_model_pkg::*;
  import mg_tb_pkg::*;
  import mg_knee_gate_pkg::*;

  typedef struct {
    int serial;
    int index;
  } pixel_t;

  bit enabled = 1'b0;
  bit started = 1'b0;
  pixel_t accepted[$];             // accepted, stage 1 not yet loaded
  longint accepted_seen = 0;
  int unsigned vector_before = 0;
  int unsigned operand_before [3] = '{0, 0, 0};
  int unsigned recip_before = 0;
  int unsigned component_before [3] = '{0, 0, 0};
  int unsigned forced_before = 0;
  logic [2:0] decided = '0;        // decision for the pixel in stage 1
  longint pixels = 0;
  longint skipped = 0;
  int errors = 0;

  // chroma pairs of the line last used, for each of the two sets
  int line_key [2] = '{-1, -1};
  int set_cb [];
  int set_cr [];
  int other_cb [];
  int other_cr [];

  initial begin
    enabled = $test$plusargs("knee_skip_probes");
    if (enabled) $display("knee skip probes: skip gate cells checked in %m");
  end

  // after the vertical interpolator and the proc amp, as the model has them
  function automatic void line_chroma(input video_field f, input coeff_set_t set, input int line,
                                      output int cb_p[], output int cr_p[]);
    int pairs;
    int chroma_lines;
    int phase;
    int cb_taps[4];
    int cr_taps[4];
    pairs = int'(set.width) / 2;
    chroma_lines = int'(set.lines) / 2;
    phase = 2 * f.identity + line % 2;
    cb_p = new[pairs];
    cr_p = new[pairs];
    for (int i = 0; i < pairs; i++) begin
      for (int k = 0; k < 4; k++) begin
        int source;
        source = chroma_tap_line(line, k, chroma_lines) * pairs + i;
        cb_taps[k] = f.cb[source] - 512;
        cr_taps[k] = f.cr[source] - 512;
      end
      procamp_chroma(vinterp(cb_taps, phase, set), vinterp(cr_taps, phase, set), set, cb_p[i], cr_p[i]);
    end
  endfunction

  function automatic logic [2:0] pixel_skips(input video_field f, input bit other, input int index);
    coeff_set_t set;
    int line;
    int column;
    int key;
    int y;
    int rgb[3];
    set = other ? f.other_set : f.set;
    line = index / f.width;
    column = index % f.width;
    key = f.serial * 4096 + line;
    if (line_key[other] != key) begin
      if (other) line_chroma(f, set, line, other_cb, other_cr);
      else line_chroma(f, set, line, set_cb, set_cr);
      line_key[other] = key;
    end
    y = procamp_luma(f.luma[index], set);
    if (other) ycc_to_rgb(y, rebuild(other_cb, column), rebuild(other_cr, column), set, rgb);
    else ycc_to_rgb(y, rebuild(set_cb, column), rebuild(set_cr, column), set, rgb);
    return knee_skips(y, rgb, set);
  endfunction

  function automatic void report(input string message);
    errors++;
    if (errors <= 8) $error("knee skip probe: %s", message);
  endfunction

  // ACCEPTED PIXELS
  // The bench records a pixel at the falling edge before the rising edge
  // that transfers it.
  always @(posedge clk_pix) if (enabled) begin
    if (rst_pix_n !== 1'b1) begin
      accepted.delete();
    end else if (mugwort_gl_tb.luma_accepted != accepted_seen) begin
      int last;
      last = mugwort_gl_tb.in_flight.size() - 1;
      accepted.push_back('{mugwort_gl_tb.in_flight[last].serial, mugwort_gl_tb.in_flight[last].index});
    end
    accepted_seen = mugwort_gl_tb.luma_accepted;
  end

  // GATE EDGES
  // Each rising edge is judged at the falling edge after it, once every cell
  // has counted. Edges passed by SCE, which the pixel reset raises, are not
  // judged.
  always @(negedge clk_pix) if (enabled) begin
    bit loaded;
    bit stepped;
    bit forced;
    logic [2:0] operand_open;
    logic [2:0] component_open;

    if (!started) begin
      started = 1'b1;
      if (found != 8'hFF) report($sformatf("no count from the knee's clock gate cells (found %b)", found));
    end

    loaded = vector_edges != vector_before;
    stepped = recip_edges != recip_before;
    forced = forced_edges != forced_before;
    for (int c = 0; c < 3; c++) begin
      operand_open[c] = operand_edges[c] != operand_before[c];
      component_open[c] = component_edges[c] != component_before[c];
      operand_before[c] = operand_edges[c];
      component_before[c] = component_edges[c];
    end
    vector_before = vector_edges;
    recip_before = recip_edges;
    forced_before = forced_edges;

    if (forced || rst_pix_n !== 1'b1) begin
      decided = '0;
    end else begin
      // STAGE 2
      if (stepped) begin
        if (component_open !== ~decided)
          report($sformatf("reciprocal gate cells passed %b where the model skips %b", component_open, decided));
      end else if (component_open !== 3'b000) begin
        report($sformatf("reciprocal gate cells passed %b with no pixel loading stage 2", component_open));
      end

      // STAGE 1
      if (loaded) begin
        if (accepted.size() == 0) begin
          report("stage 1 loaded with no accepted pixel left");
        end else begin
          pixel_t pixel;
          video_field f;
          logic [2:0] skip;
          logic [2:0] other_skip;
          pixel = accepted.pop_front();
          f = mugwort_gl_tb.fields[pixel.serial];
          skip = pixel_skips(f, 1'b0, pixel.index);
          other_skip = f.either ? pixel_skips(f, 1'b1, pixel.index) : skip;
          if (operand_open === ~other_skip) skip = other_skip;
          else if (operand_open !== ~skip)
            report($sformatf("operand gate cells passed %b for field %0d pixel %0d, where the model skips %b",
                             operand_open, pixel.serial, pixel.index, skip));
          pixels++;
          skipped += $countones(skip);
          decided = skip;
        end
      end else if (operand_open !== 3'b000) begin
        report($sformatf("operand gate cells passed %b with no pixel loading stage 1", operand_open));
      end
    end
  end

  final if (enabled)
    $display("knee skip probes: %0d of %0d components skipped by cell, %0d errors", skipped, 3 * pixels, errors);

endmodule

bind mg_knee mg_knee_skip_probe u_skip_probe (.*);
bind mugwort_gl mg_knee_pixel_probe u_knee_pixel_probe (.*);
bind sg13g2_slgcp_1 mg_knee_gate_counter u_knee_gate_counter (.*);
