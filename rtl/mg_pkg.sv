// Shared types, reset values and pipeline sizes.
package mg_pkg;

  // STAGED COEFFICIENT SET
  typedef struct packed {
    logic [11:0]           width;         // pixels per line, bits 1:0 zero
    logic [10:0]           lines;         // luma lines per field, bit 0 zero
    logic [13:0]           luma_gain;
    logic [10:0]           luma_offset;
    logic [13:0]           chroma_m00;
    logic [13:0]           chroma_m01;
    logic [13:0]           chroma_m10;
    logic [13:0]           chroma_m11;
    logic [13:0]           k_r_cr;
    logic [13:0]           k_g_cb;
    logic [13:0]           k_g_cr;
    logic [13:0]           k_b_cb;
    logic [9:0]            gamut_low;
    logic [9:0]            gamut_high;
    logic [12:0]           knee_start;
    logic [12:0]           knee_span;
    logic [13:0]           knee_curve;
    logic [13:0]           k_y_r;
    logic [13:0]           k_y_g;
    logic [13:0]           k_y_b;
    logic [13:0]           k_cb;
    logic [13:0]           k_cr;
    logic                  knee_bypass;
    logic                  recheck_bypass;
    logic [3:0][3:0][13:0] vinterp;       // [phase][tap]
    logic [11:0][13:0]     decim_h;       // [tap], taps above (T-1)/2 unused
  } coeff_set_t;

  // PIPELINE SIZES
  function automatic int decim_latency(input int taps);
    return (taps - 1) / 2 + (taps + 6) / 6;
  endfunction

  function automatic int pipeline_latency(input int taps);
    return 35 + decim_latency(taps);
  endfunction

  // RESET VALUES
  function automatic logic [11:0][13:0] decim_reset(input int taps);
    logic [11:0][13:0] h;
    h = '0;
    case (taps)
      11: begin
        h[0] = 14'sd2048;
        h[1] = 14'sd1165;
        h[3] = -14'sd148;
        h[5] = 14'sd7;
      end
      13: begin
        h[0] = 14'sd2048;
        h[1] = 14'sd1200;
        h[3] = -14'sd200;
        h[5] = 14'sd24;
      end
      17: begin
        h[0] = 14'sd2048;
        h[1] = 14'sd1240;
        h[3] = -14'sd274;
        h[5] = 14'sd67;
        h[7] = -14'sd9;
      end
      19: begin
        h[0] = 14'sd2050;
        h[1] = 14'sd1252;
        h[3] = -14'sd300;
        h[5] = 14'sd89;
        h[7] = -14'sd19;
        h[9] = 14'sd1;
      end
      21: begin
        h[0] = 14'sd2048;
        h[1] = 14'sd1261;
        h[3] = -14'sd320;
        h[5] = 14'sd108;
        h[7] = -14'sd30;
        h[9] = 14'sd5;
      end
      23: begin
        h[0] = 14'sd2048;
        h[1] = 14'sd1267;
        h[3] = -14'sd336;
        h[5] = 14'sd125;
        h[7] = -14'sd41;
        h[9] = 14'sd10;
        h[11] = -14'sd1;
      end
      default: begin
        h[0] = 14'sd2048;
        h[1] = 14'sd1223;
        h[3] = -14'sd241;
        h[5] = 14'sd45;
        h[7] = -14'sd3;
      end
    endcase
    return h;
  endfunction

  function automatic coeff_set_t coeff_reset(input int taps);
    coeff_set_t c;
    c.width = 12'd1920;
    c.lines = 11'd540;
    c.luma_gain = 14'sd4096;
    c.luma_offset = 11'sd0;
    c.chroma_m00 = 14'sd4096;
    c.chroma_m01 = 14'sd0;
    c.chroma_m10 = 14'sd0;
    c.chroma_m11 = 14'sd4096;
    c.k_r_cr = 14'sd6306;
    c.k_g_cb = -14'sd750;
    c.k_g_cr = -14'sd1875;
    c.k_b_cb = 14'sd7431;
    c.gamut_low = 10'd64;
    c.gamut_high = 10'd940;
    c.knee_start = 13'd3456;
    c.knee_span = 13'd1280;
    c.knee_curve = 14'sd6554;
    c.k_y_r = 14'sd871;
    c.k_y_g = 14'sd2929;
    c.k_y_b = 14'sd296;
    c.k_cb = 14'sd2258;
    c.k_cr = 14'sd2660;
    c.knee_bypass = 1'b0;
    c.recheck_bypass = 1'b0;
    for (int phase = 0; phase < 4; phase++) begin
      if (phase % 2 == 0) begin
        c.vinterp[phase][0] = -14'sd96;
        c.vinterp[phase][1] = 14'sd928;
        c.vinterp[phase][2] = 14'sd3552;
        c.vinterp[phase][3] = -14'sd288;
      end else begin
        c.vinterp[phase][0] = -14'sd288;
        c.vinterp[phase][1] = 14'sd3552;
        c.vinterp[phase][2] = 14'sd928;
        c.vinterp[phase][3] = -14'sd96;
      end
    end
    c.decim_h = decim_reset(taps);
    return c;
  endfunction

endpackage
