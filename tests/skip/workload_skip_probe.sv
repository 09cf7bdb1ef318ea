// Skip-rule counts of the knee and the re-check on the workload fields that the bench queues.
module workload_skip_probe;

  import mg_pkg::*;
  import mg_model_pkg::*;
  import mg_tb_pkg::*;

  localparam int FIELDS = 4;

  typedef struct {
    longint components;
    longint zero_excursion;        // a = 0
    longint double_rule;           // h >= 2a
    longint single_rule;           // h >= a
    longint pixels;
    longint pixels_double;         // all three components h >= 2a
    longint pixels_single;         // all three components h >= a
    longint operands_steady;       // component with the same h and a as the pixel before it on the line
    longint inputs_steady;         // pixel with the same y, R, G and B as the pixel before it
    longint neighbours;            // pixels that have one before them on the line
  } unit_counts_t;

  unit_counts_t knee_counts;
  unit_counts_t recheck_counts;
  longint knee_unity = 0;          // knee gain 4096
  longint recheck_pairs = 0;
  longint recheck_unity = 0;       // pair gain 4096
  int set_changes = 0;
  int mismatches = 0;

  // COMPONENT OPERANDS
  // h and a as the knee and the re-check form them from y and one of R, G, B.
  function automatic void operands(input int y, input int component, input coeff_set_t set,
                                   output int h, output int a);
    int difference;
    difference = sat(component - y);
    h = headroom(y, difference, set);
    a = magnitude(difference);
  endfunction

  function automatic void count_pixel(ref unit_counts_t counts, input int y, input int rgb[3], input coeff_set_t set,
                                      input bit has_previous, ref int previous[6]);
    int h[3];
    int a[3];
    bit all_double;
    bit all_single;
    all_double = 1'b1;
    all_single = 1'b1;
    for (int k = 0; k < 3; k++) begin
      operands(y, rgb[k], set, h[k], a[k]);
      if (ratio(h[k], a[k]) != component_scale(y, rgb[k], set)) mismatches++;
      counts.components++;
      if (a[k] == 0) counts.zero_excursion++;
      if (h[k] >= 2 * a[k]) counts.double_rule++;
      else all_double = 1'b0;
      if (h[k] >= a[k]) counts.single_rule++;
      else all_single = 1'b0;
      if (has_previous && h[k] == previous[2 * k] && a[k] == previous[2 * k + 1]) counts.operands_steady++;
    end
    counts.pixels++;
    if (all_double) counts.pixels_double++;
    if (all_single) counts.pixels_single++;
    if (has_previous) counts.neighbours++;
    for (int k = 0; k < 3; k++) begin
      previous[2 * k] = h[k];
      previous[2 * k + 1] = a[k];
    end
  endfunction

  // ONE LINE
  // The model's line, step by step, so that the operands of every stage can be counted. Its output
  // words and counters must equal the bench's own expectation of the field.
  function automatic void count_line(input coeff_set_t set, input logic [1:0] legalize, input int taps, input int line,
                                     input int field, input int luma[], input int cb_lines[], input int cr_lines[],
                                     output logic [19:0] video[], output int knee_count, output int recheck_count);
    int width;
    int pairs;
    int chroma_lines;
    int phase;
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
    int knee_previous[6];
    int recheck_previous[6];
    int knee_inputs[4];
    int recheck_inputs[4];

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
    limit = new[width];
    video = new[width];
    knee_count = 0;
    recheck_count = 0;

    // vertical interpolation and chroma proc amp
    for (int i = 0; i < pairs; i++) begin
      int cb_v;
      int cr_v;
      for (int k = 0; k < 4; k++) begin
        int source;
        source = chroma_tap_line(line, k, chroma_lines) * pairs + i;
        cb_taps[k] = cb_lines[source] - 512;
        cr_taps[k] = cr_lines[source] - 512;
      end
      cb_v = vinterp(cb_taps, phase, set);
      cr_v = vinterp(cr_taps, phase, set);
      procamp_chroma(cb_v, cr_v, set, cb_p[i], cr_p[i]);
    end

    // knee
    for (int j = 0; j < width; j++) begin
      int y_p;
      y_p = procamp_luma(luma[j], set);
      ycc_to_rgb(y_p, rebuild(cb_p, j), rebuild(cr_p, j), set, rgb);
      count_inputs(knee_counts, j > 0, y_p, rgb, knee_inputs);
      count_pixel(knee_counts, y_p, rgb, set, j > 0, knee_previous);
      if (knee(y_p, rgb, set, legalize[0], bent)) knee_count++;
      else knee_unity++;
      rgb_to_ycc(bent, set, y_back[j], cb_back[j], cr_back[j]);
    end

    // decimation
    for (int i = 0; i < pairs; i++) begin
      cb_d[i] = decimate(cb_back, 2 * i, set, taps);
      cr_d[i] = decimate(cr_back, 2 * i, set, taps);
    end

    // re-check
    for (int j = 0; j < width; j++) begin
      ycc_to_rgb(y_back[j], rebuild(cb_d, j), rebuild(cr_d, j), set, rgb);
      count_inputs(recheck_counts, j > 0, y_back[j], rgb, recheck_inputs);
      count_pixel(recheck_counts, y_back[j], rgb, set, j > 0, recheck_previous);
      limit[j] = recheck_limit(y_back[j], rebuild(cb_d, j), rebuild(cr_d, j), set);
    end

    for (int i = 0; i < pairs; i++) begin
      int g;
      g = min3((i > 0) ? limit[2 * i - 1] : UNITY, limit[2 * i], limit[2 * i + 1]);
      recheck_pairs++;
      if (g == UNITY) recheck_unity++;
      if (legalize[1]) g = UNITY;
      if (g < UNITY) recheck_count += 2;
      video[2 * i] = output_word(y_back[2 * i], scale_chroma(cb_d[i], g));
      video[2 * i + 1] = output_word(y_back[2 * i + 1], scale_chroma(cr_d[i], g));
    end
  endfunction

  function automatic void count_inputs(ref unit_counts_t counts, input bit has_previous, input int y, input int rgb[3],
                                       ref int previous[4]);
    if (has_previous && y == previous[0] && rgb[0] == previous[1] && rgb[1] == previous[2] && rgb[2] == previous[3])
      counts.inputs_steady++;
    previous = '{y, rgb[0], rgb[1], rgb[2]};
  endfunction

  function automatic void report(input string unit, input unit_counts_t counts);
    $display("SKIPCOUNT %s components %0d", unit, counts.components);
    $display("SKIPCOUNT %s zero_excursion %0d", unit, counts.zero_excursion);
    $display("SKIPCOUNT %s double_rule %0d", unit, counts.double_rule);
    $display("SKIPCOUNT %s single_rule %0d", unit, counts.single_rule);
    $display("SKIPCOUNT %s pixels %0d", unit, counts.pixels);
    $display("SKIPCOUNT %s pixels_double %0d", unit, counts.pixels_double);
    $display("SKIPCOUNT %s pixels_single %0d", unit, counts.pixels_single);
    $display("SKIPCOUNT %s neighbours %0d", unit, counts.neighbours);
    $display("SKIPCOUNT %s operands_steady %0d", unit, counts.operands_steady);
    $display("SKIPCOUNT %s inputs_steady %0d", unit, counts.inputs_steady);
  endfunction

  // WORKLOAD FIELDS
  // Every field's set is fixed at its field-start pixel, so the last field's
  // expectation marks the point where all four can be read.
  initial begin
    int seed;
    knee_counts = '{default: 0};
    recheck_counts = '{default: 0};
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    do @(negedge mugwort_gl_tb.clk_pix);
    while (mugwort_gl_tb.fields.size() < FIELDS || !mugwort_gl_tb.fields[FIELDS - 1].expected);

    for (int n = 0; n < FIELDS; n++) begin
      video_field f;
      int knee_total;
      int recheck_total;
      f = mugwort_gl_tb.fields[n];
      if (n > 0 && f.set != mugwort_gl_tb.fields[n - 1].set) set_changes++;
      knee_total = 0;
      recheck_total = 0;
      for (int line = 0; line < f.luma_lines_sent; line++) begin
        int line_luma[];
        logic [19:0] line_video[];
        int line_knee;
        int line_recheck;
        line_luma = new[f.width];
        for (int j = 0; j < f.width; j++) line_luma[j] = f.luma[line * f.width + j];
        count_line(f.set, f.legalize, mugwort_gl_tb.taps, line, f.identity, line_luma, f.cb, f.cr, line_video,
                   line_knee, line_recheck);
        for (int j = 0; j < f.width; j++)
          if (line_video[j] !== f.video[line * f.width + j]) mismatches++;
        knee_total += line_knee;
        recheck_total += line_recheck;
      end
      if (knee_total != f.knee_count || recheck_total != f.recheck_count) mismatches++;
    end

    // REPORT
    $display("SKIPCOUNT workload seed %0d", seed);
    $display("SKIPCOUNT workload fields %0d", FIELDS);
    $display("SKIPCOUNT workload set_changes %0d", set_changes);
    report("knee", knee_counts);
    report("recheck", recheck_counts);
    $display("SKIPCOUNT knee unity_gain %0d", knee_unity);
    $display("SKIPCOUNT recheck pairs %0d", recheck_pairs);
    $display("SKIPCOUNT recheck unity_gain %0d", recheck_unity);
    if (mismatches != 0) begin
      $display("SKIP CROSSCHECK FAIL: %0d output words or counters differ from the bench's expectation", mismatches);
      $error("the counted line does not reproduce the model");
    end else begin
      $display("SKIP CROSSCHECK PASS");
    end
  end

endmodule

bind mugwort_gl_tb workload_skip_probe u_workload_skip_probe ();
