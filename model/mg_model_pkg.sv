// Untimed bit-exact reference model of the Mugwort-GL data path.
package mg_model_pkg;

  import mg_pkg::*;

  localparam int SAMPLE_MIN = -2048;
  localparam int SAMPLE_MAX = 2047;
  localparam int UNITY = 4096;
  localparam int SCALE_MAX = 8191;
  localparam int COUNT_MAX = 24'hFF_FFFF;

  // LEGALIZE register, bit 0 KNEE_BYPASS and bit 1 RECHECK_BYPASS
  typedef struct packed {
    logic recheck_bypass;
    logic knee_bypass;
  } legalize_t;

  // ARITHMETIC
  function automatic int clamp(input int value, input int low, input int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int sat(input int value);
    return clamp(value, SAMPLE_MIN, SAMPLE_MAX);
  endfunction

  // P(x, c): every product is rounded half up on its own, before any sum
  function automatic int product(input int sample, input int coefficient);
    return (sample * coefficient + 2048) >>> 12;
  endfunction

  function automatic int coeff(input logic [13:0] field);
    return int'($signed(field));
  endfunction

  function automatic int magnitude(input int value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic int min3(input int a, input int b, input int c);
    int m;
    m = (a < b) ? a : b;
    return (m < c) ? m : c;
  endfunction

  // RECIPROCAL (mg_reciprocal)
  // T[k] = round(2^21 / (64 + k)); no entry lies on a half, so floor(x + 1/2) is exact
  function automatic int recip_entry(input int k);
    return ((1 << 22) / (64 + k) + 1) >> 1;
  endfunction

  function automatic void reciprocal(input int a, output int r, output int e);
    int mantissa;
    int index;
    int fraction;
    int upper;
    int lower;
    e = 0;
    while ((2 << e) <= a) e++;
    mantissa = a << (11 - e);
    index = (mantissa >> 5) & 63;
    fraction = mantissa & 31;
    upper = recip_entry(index);
    lower = recip_entry(index + 1);
    r = upper - (((upper - lower) * fraction + 16) >> 5);
  endfunction

  // s_C, the ratio of headroom to excursion as a 12-fraction-bit scale
  function automatic int ratio(input int headroom, input int excursion);
    int r;
    int e;
    int scale;
    if (excursion == 0) return SCALE_MAX;
    reciprocal(excursion, r, e);
    scale = (headroom * r + (4 << e)) >> (3 + e);
    return (scale < SCALE_MAX) ? scale : SCALE_MAX;
  endfunction

  function automatic int headroom(input int y, input int difference, input coeff_set_t set);
    if (difference >= 0) return clamp(int'(set.gamut_high) - y, 0, 2047);
    return clamp(y - int'(set.gamut_low), 0, 2047);
  endfunction

  // per-component scale of the knee and the re-check
  function automatic int component_scale(input int y, input int component, input coeff_set_t set);
    int difference;
    difference = sat(component - y);
    return ratio(headroom(y, difference, set), magnitude(difference));
  endfunction

  // VERTICAL INTERPOLATOR (mg_vinterp)
  function automatic int vinterp(input int taps[4], input int phase, input coeff_set_t set);
    int sum;
    sum = 0;
    for (int k = 0; k < 4; k++) sum += product(taps[k], coeff(set.vinterp[phase][k]));
    return sat(sum);
  endfunction

  function automatic int chroma_tap_line(input int line, input int k, input int chroma_lines);
    int top;
    top = line / 2 - 2 + line % 2;
    return clamp(top + k, 0, chroma_lines - 1);
  endfunction

  // PROC AMP (mg_procamp)
  function automatic int procamp_luma(input int code, input coeff_set_t set);
    int offset;
    offset = int'($signed(set.luma_offset));
    return sat(product(code - 64, coeff(set.luma_gain)) + 64 + offset);
  endfunction

  function automatic void procamp_chroma(input int cb_v, input int cr_v, input coeff_set_t set,
                                         output int cb_p, output int cr_p);
    cb_p = sat(product(cb_v, coeff(set.chroma_m00)) + product(cr_v, coeff(set.chroma_m01)));
    cr_p = sat(product(cb_v, coeff(set.chroma_m10)) + product(cr_v, coeff(set.chroma_m11)));
  endfunction

  // HORIZONTAL INTERPOLATOR (mg_hinterp)
  // c(2i+1) from pairs i-1 .. i+2, indices clamped to the line
  function automatic int hinterp(input int pairs[], input int i);
    int last;
    last = pairs.size() - 1;
    return sat(product(pairs[clamp(i - 1, 0, last)], -256)
               + product(pairs[clamp(i, 0, last)], 2304)
               + product(pairs[clamp(i + 1, 0, last)], 2304)
               + product(pairs[clamp(i + 2, 0, last)], -256));
  endfunction

  function automatic int rebuild(input int pairs[], input int pixel);
    if (pixel % 2 == 0) return pairs[pixel / 2];
    return hinterp(pairs, pixel / 2);
  endfunction

  // COLOR MATRIX (mg_ycc_to_rgb)
  function automatic void ycc_to_rgb(input int y, input int cb, input int cr, input coeff_set_t set,
                                     output int rgb[3]);
    rgb[0] = sat(y + product(cr, coeff(set.k_r_cr)));
    rgb[1] = sat(y + product(cb, coeff(set.k_g_cb)) + product(cr, coeff(set.k_g_cr)));
    rgb[2] = sat(y + product(cb, coeff(set.k_b_cb)));
  endfunction

  // SOFT KNEE (mg_knee)
  // The bypass forces the gain alone, so a difference vector that saturated at 12 bits stays saturated.
  function automatic bit knee(input int y, input int rgb[3], input coeff_set_t set, input bit bypass,
                              output int bent[3]);
    int s;
    int t;
    int u;
    int q;
    int g;
    s = min3(component_scale(y, rgb[0], set), component_scale(y, rgb[1], set),
             component_scale(y, rgb[2], set));
    t = clamp(s - int'(set.knee_start), 0, int'(set.knee_span));
    u = (t * t + 2048) >> 12;
    q = (u * coeff(set.knee_curve) + 2048) >>> 12;
    g = bypass ? UNITY : clamp(s - q, 0, UNITY);
    for (int k = 0; k < 3; k++) bent[k] = sat(y + ((sat(rgb[k] - y) * g + 2048) >>> 12));
    return g < UNITY;
  endfunction

  // BACK MATRIX (mg_rgb_to_ycc)
  function automatic void rgb_to_ycc(input int rgb[3], input coeff_set_t set,
                                     output int y, output int cb, output int cr);
    y = sat(product(rgb[0], coeff(set.k_y_r)) + product(rgb[1], coeff(set.k_y_g))
            + product(rgb[2], coeff(set.k_y_b)));
    cb = sat(product(sat(rgb[2] - y), coeff(set.k_cb)));
    cr = sat(product(sat(rgb[0] - y), coeff(set.k_cr)));
  endfunction

  // DECIMATION FILTER (mg_decimate)
  // mirrored samples are summed as 13-bit values without saturation
  function automatic int decimate(input int samples[], input int j, input coeff_set_t set, input int taps);
    int last;
    int sum;
    last = samples.size() - 1;
    sum = product(samples[j], coeff(set.decim_h[0]));
    for (int k = 1; k <= (taps - 1) / 2; k++)
      sum += product(samples[clamp(j - k, 0, last)] + samples[clamp(j + k, 0, last)],
                     coeff(set.decim_h[k]));
    return sat(sum);
  endfunction

  // RE-CHECK (mg_recheck)
  function automatic int recheck_limit(input int y, input int cb, input int cr, input coeff_set_t set);
    int rgb[3];
    int s;
    ycc_to_rgb(y, cb, cr, set, rgb);
    s = min3(component_scale(y, rgb[0], set), component_scale(y, rgb[1], set),
             component_scale(y, rgb[2], set));
    return (s < UNITY) ? s : UNITY;
  endfunction

  function automatic int scale_chroma(input int chroma, input int g);
    return (chroma * g + 2048) >>> 12;
  endfunction

  // OUTPUT (mg_output)
  function automatic logic [19:0] output_word(input int y, input int chroma);
    logic [9:0] luma_code;
    logic [9:0] chroma_code;
    luma_code = 10'(clamp(y, 4, 1019));
    chroma_code = 10'(clamp(chroma + 512, 4, 1019));
    return {luma_code, chroma_code};
  endfunction

  // samples of a pixel that the clip moves to 4 or 1019
  function automatic int clipped_samples(input int y, input int chroma);
    int count;
    count = 0;
    if (y < 4 || y > 1019) count++;
    if (chroma + 512 < 4 || chroma + 512 > 1019) count++;
    return count;
  endfunction

  // ONE LINE
  // Both entry points stay out of line, so the model is compiled once however often it is called.
  // luma holds the W codes of the line, cb_lines/cr_lines the chroma codes of the field
  function automatic void model_line(input coeff_set_t set, input legalize_t legalize, input int taps,
                                     input int line, input int field, input int luma[], input int cb_lines[],
                                     input int cr_lines[], output logic [19:0] video[],
                                     output int knee_count, output int recheck_count,
                                     output int clip_count);
    /* verilator no_inline_task */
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
    clip_count = 0;

    // vertical interpolation and chroma proc amp, per pair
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

    // 4:4:4 rebuild, color matrix, knee and back matrix, per pixel
    for (int j = 0; j < width; j++) begin
      int y_p;
      y_p = procamp_luma(luma[j], set);
      ycc_to_rgb(y_p, rebuild(cb_p, j), rebuild(cr_p, j), set, rgb);
      if (knee(y_p, rgb, set, legalize.knee_bypass, bent)) knee_count++;
      rgb_to_ycc(bent, set, y_back[j], cb_back[j], cr_back[j]);
    end

    // decimation, both components sited at the even pixel
    for (int i = 0; i < pairs; i++) begin
      cb_d[i] = decimate(cb_back, 2 * i, set, taps);
      cr_d[i] = decimate(cr_back, 2 * i, set, taps);
    end

    // re-check from the uncorrected decimated pairs
    for (int j = 0; j < width; j++)
      limit[j] = recheck_limit(y_back[j], rebuild(cb_d, j), rebuild(cr_d, j), set);

    for (int i = 0; i < pairs; i++) begin
      int g;
      int cb_out;
      int cr_out;
      g = min3((i > 0) ? limit[2 * i - 1] : UNITY, limit[2 * i], limit[2 * i + 1]);
      if (legalize.recheck_bypass) g = UNITY;
      if (g < UNITY) recheck_count += 2;
      cb_out = scale_chroma(cb_d[i], g);
      cr_out = scale_chroma(cr_d[i], g);
      video[2 * i] = output_word(y_back[2 * i], cb_out);
      video[2 * i + 1] = output_word(y_back[2 * i + 1], cr_out);
      clip_count += clipped_samples(y_back[2 * i], cb_out) + clipped_samples(y_back[2 * i + 1], cr_out);
    end
  endfunction

  // ONE FIELD
  // luma holds whole lines (a field cut short is computed as far as it goes),
  // chroma whole chroma lines of W/2 pairs; counters saturate at 24 bits
  function automatic void model_field(input coeff_set_t set, input legalize_t legalize, input int taps,
                                      input int field, input int luma[], input int cb_lines[], input int cr_lines[],
                                      output logic [19:0] video[], output int knee_count,
                                      output int recheck_count, output int clip_count);
    /* verilator no_inline_task */
    int width;
    int lines;
    int line_luma[];
    logic [19:0] line_video[];
    int line_knee;
    int line_recheck;
    int line_clip;

    width = int'(set.width);
    lines = luma.size() / width;
    video = new[lines * width];
    line_luma = new[width];
    knee_count = 0;
    recheck_count = 0;
    clip_count = 0;
    for (int n = 0; n < lines; n++) begin
      for (int j = 0; j < width; j++) line_luma[j] = luma[n * width + j];
      model_line(set, legalize, taps, n, field, line_luma, cb_lines, cr_lines, line_video, line_knee, line_recheck,
                 line_clip);
      for (int j = 0; j < width; j++) video[n * width + j] = line_video[j];
      knee_count += line_knee;
      recheck_count += line_recheck;
      clip_count += line_clip;
    end
    if (knee_count > COUNT_MAX) knee_count = COUNT_MAX;
    if (recheck_count > COUNT_MAX) recheck_count = COUNT_MAX;
    if (clip_count > COUNT_MAX) clip_count = COUNT_MAX;
  endfunction

endpackage
