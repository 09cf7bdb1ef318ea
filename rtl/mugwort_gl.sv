// Gamut legalizer and proc amp for one output channel.
module mugwort_gl #(
  parameter int DECIM_TAPS = 11
) (
  input  logic        clk_pix,
  input  logic        clk_fab,
  input  logic        rst_pix_n,
  input  logic        rst_fab_n,

  input  logic        vin_y_valid,
  output logic        vin_y_ready,
  input  logic [9:0]  vin_y_data,
  input  logic        vin_y_line_start,
  input  logic        vin_y_field_start,
  input  logic        vin_y_field,

  input  logic        vin_c_valid,
  output logic        vin_c_ready,
  input  logic [19:0] vin_c_data,
  input  logic        vin_c_line_start,
  input  logic        vin_c_field_start,
  input  logic        vin_c_field,

  output logic        vout_valid,
  output logic [19:0] vout_data,
  output logic        vout_line_start,
  output logic        vout_field_start,
  output logic        vout_field,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  input  logic        bist_en,
  input  logic [4:0]  bist_select,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_data_in,
  input  logic [63:0] bist_mask,
  output logic [63:0] bist_data_out,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESET AND SCAN
  logic rst_pix_sync_n;

  mg_reset_sync u_reset_sync (
    .clk       (clk_pix),
    .rst_n_in  (rst_pix_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_pix_sync_n)
  );

  // Chains are stitched in the layout, which replaces these ties.
  assign scan_out = '0;

  // Every pixel clock gate but the counter snapshot's is held open during the
  // pixel reset, so that each flop behind a gate sees clock edges while its
  // reset is asserted. That keeps the reset state independent of the
  // power-up state of the gates. The snapshot has no reset and must hold
  // until its delayed clear, so its gate takes scan_en alone.
  logic gate_test_pix;

  assign gate_test_pix = scan_en | !rst_pix_sync_n;

  // HANDSHAKE OUTPUTS IN RESET
  // The readies and vout_valid follow rst_pix_n low in the same instant,
  // not only once the synchronizer's clear has reached their flops. Their
  // flops are still held clear when rst_pix_n rises, so the input only ever
  // pulls these outputs low.
  logic luma_ready;
  logic chroma_ready;
  logic output_valid;

  assign vin_y_ready = luma_ready & rst_pix_n;
  assign vin_c_ready = chroma_ready & rst_pix_n;
  assign vout_valid = output_valid & rst_pix_n;

  // CROSSING SIGNALS
  mg_pkg::coeff_set_t staged;
  logic        commit_req;
  logic        commit_ack;
  logic [23:0] snap_knee;
  logic [23:0] snap_recheck;
  logic [15:0] snap_fields;
  logic [23:0] snap_clip;
  logic        count_req;
  logic        count_ack;
  logic        status_gap;
  logic        status_dropped;
  logic        status_line_error;
  logic        status_field_active;
  logic        status_clear;

  // FLOW CONTROL
  logic [9:0]  advance;
  logic        load;
  logic [11:0] width;
  logic [10:0] lines;
  logic        bist_active;
  logic        luma_line_ok;
  logic        knee_corrected;
  logic        recheck_corrected;
  logic        clip_luma;
  logic        clip_chroma;
  logic        s0_valid;
  logic        s0_first;
  logic        s0_last;
  logic        s0_fstart;
  logic        s0_field;
  logic [9:0]  s0_y;
  logic [10:0] s0_line;

  mg_flow #(
    .DECIM_TAPS (DECIM_TAPS)
  ) u_flow (
    .clk                 (clk_pix),
    .rst_n               (rst_pix_sync_n),
    .scan_en             (gate_test_pix),
    .snapshot_scan_en    (scan_en),
    .rst_fab_n           (rst_fab_n),
    .vin_y_valid         (vin_y_valid),
    .vin_y_ready         (luma_ready),
    .vin_y_data          (vin_y_data),
    .vin_y_line_start    (vin_y_line_start),
    .vin_y_field_start   (vin_y_field_start),
    .vin_y_field         (vin_y_field),
    .bist_active         (bist_active),
    .luma_line_ok        (luma_line_ok),
    .staged              (staged),
    .width               (width),
    .lines               (lines),
    .commit_req          (commit_req),
    .commit_ack          (commit_ack),
    .load                (load),
    .knee_corrected      (knee_corrected),
    .recheck_corrected   (recheck_corrected),
    .clip_luma           (clip_luma),
    .clip_chroma         (clip_chroma),
    .snap_knee           (snap_knee),
    .snap_recheck        (snap_recheck),
    .snap_fields         (snap_fields),
    .snap_clip           (snap_clip),
    .count_req           (count_req),
    .count_ack           (count_ack),
    .status_clear        (status_clear),
    .status_gap          (status_gap),
    .status_dropped      (status_dropped),
    .status_line_error   (status_line_error),
    .status_field_active (status_field_active),
    .advance             (advance),
    .s0_valid            (s0_valid),
    .s0_first            (s0_first),
    .s0_last             (s0_last),
    .s0_fstart           (s0_fstart),
    .s0_field            (s0_field),
    .s0_y                (s0_y),
    .s0_line             (s0_line)
  );

  // PIPELINE SIGNALS
  logic clk_vinterp;
  logic clk_procamp;
  logic clk_hinterp;
  logic clk_ycc_to_rgb;
  logic clk_knee;
  logic clk_rgb_to_ycc;
  logic clk_decimate;
  logic clk_recheck;
  logic clk_output;

  logic        rgb_valid;
  logic        rgb_first;
  logic        rgb_last;
  logic        rgb_fstart;
  logic        rgb_field;
  logic [11:0] rgb_y;
  logic [11:0] rgb_r;
  logic [11:0] rgb_g;
  logic [11:0] rgb_b;
  logic        busy_ycc_to_rgb;

  logic        legal_valid;
  logic        legal_first;
  logic        legal_last;
  logic        legal_fstart;
  logic        legal_field;
  logic [11:0] legal_r;
  logic [11:0] legal_g;
  logic [11:0] legal_b;
  logic        busy_knee;

  logic        ycc_valid;
  logic        ycc_first;
  logic        ycc_last;
  logic        ycc_fstart;
  logic        ycc_field;
  logic [11:0] ycc_y;
  logic [11:0] ycc_cb;
  logic [11:0] ycc_cr;
  logic        busy_rgb_to_ycc;

  logic        decim_valid;
  logic        decim_first;
  logic        decim_last;
  logic        decim_fstart;
  logic        decim_field;
  logic [11:0] decim_y;
  logic [11:0] decim_c;
  logic        busy_decimate;

  logic        final_valid;
  logic        final_first;
  logic        final_last;
  logic        final_fstart;
  logic        final_field;
  logic [11:0] final_y;
  logic [11:0] final_c;
  logic        busy_recheck;

  logic busy_output;

  // FRONT END
  logic            store_next_valid;
  logic            store_valid;
  logic            store_first;
  logic            store_last;
  logic            store_fstart;
  logic            store_field;
  logic            store_odd;
  logic [9:0]      store_y;
  logic [1:0]      store_phase;
  logic [3:0][9:0] store_taps;

  logic            vert_next_valid;
  logic            vert_valid;
  logic            vert_first;
  logic            vert_last;
  logic            vert_fstart;
  logic            vert_field;
  logic            vert_odd;
  logic [9:0]      vert_y;
  logic [11:0]     vert_c;

  logic            amp_valid;
  logic            amp_first;
  logic            amp_last;
  logic            amp_fstart;
  logic            amp_field;
  logic            amp_odd;
  logic [11:0]     amp_y;
  logic [11:0]     amp_cb;
  logic [11:0]     amp_cr;

  logic            front_valid;
  logic            front_first;
  logic            front_last;
  logic            front_fstart;
  logic            front_field;
  logic [11:0]     front_y;
  logic [11:0]     front_cb;
  logic [11:0]     front_cr;

  logic            busy_line_store;
  logic            busy_vinterp;
  logic            busy_procamp;
  logic            busy_hinterp;

  mg_line_store #(
    .DECIM_TAPS(DECIM_TAPS)
  ) u_line_store (
    .clk(clk_pix),
    .rst_n(rst_pix_sync_n),
    .scan_en(gate_test_pix),
    .scan_mode(scan_mode),
    .vin_c_valid(vin_c_valid),
    .vin_c_ready(chroma_ready),
    .vin_c_data(vin_c_data),
    .vin_c_line_start(vin_c_line_start),
    .vin_c_field_start(vin_c_field_start),
    .vin_c_field(vin_c_field),
    .bist_en(bist_en),
    .bist_select(bist_select),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_addr(bist_addr),
    .bist_data_in(bist_data_in),
    .bist_mask(bist_mask),
    .bist_data_out(bist_data_out),
    .bist_active(bist_active),
    .width(width),
    .lines(lines),
    .advance(advance[0]),
    .s0_valid(s0_valid),
    .s0_first(s0_first),
    .s0_last(s0_last),
    .s0_fstart(s0_fstart),
    .s0_field(s0_field),
    .s0_y(s0_y),
    .s0_line(s0_line),
    .luma_line_ok(luma_line_ok),
    .busy(busy_line_store),
    .next_valid(store_next_valid),
    .out_valid(store_valid),
    .out_first(store_first),
    .out_last(store_last),
    .out_fstart(store_fstart),
    .out_field(store_field),
    .out_odd(store_odd),
    .out_y(store_y),
    .out_phase(store_phase),
    .out_taps(store_taps)
  );

  mg_vinterp #(
    .DECIM_TAPS(DECIM_TAPS)
  ) u_vinterp (
    .clk(clk_vinterp),
    .rst_n(rst_pix_sync_n),
    .scan_en(gate_test_pix),
    .advance(advance[1]),
    .load(load),
    .staged(staged),
    .in_valid(store_valid),
    .in_first(store_first),
    .in_last(store_last),
    .in_fstart(store_fstart),
    .in_field(store_field),
    .in_odd(store_odd),
    .in_y(store_y),
    .in_phase(store_phase),
    .in_taps(store_taps),
    .next_valid(vert_next_valid),
    .out_valid(vert_valid),
    .out_first(vert_first),
    .out_last(vert_last),
    .out_fstart(vert_fstart),
    .out_field(vert_field),
    .out_odd(vert_odd),
    .out_y(vert_y),
    .out_c(vert_c),
    .busy(busy_vinterp)
  );

  mg_procamp #(
    .DECIM_TAPS(DECIM_TAPS)
  ) u_procamp (
    .clk(clk_procamp),
    .rst_n(rst_pix_sync_n),
    .scan_en(gate_test_pix),
    .advance(advance[2]),
    .load(load),
    .staged(staged),
    .in_valid(vert_valid),
    .in_first(vert_first),
    .in_last(vert_last),
    .in_fstart(vert_fstart),
    .in_field(vert_field),
    .in_odd(vert_odd),
    .in_y(vert_y),
    .in_c(vert_c),
    .out_valid(amp_valid),
    .out_first(amp_first),
    .out_last(amp_last),
    .out_fstart(amp_fstart),
    .out_field(amp_field),
    .out_odd(amp_odd),
    .out_y(amp_y),
    .out_cb(amp_cb),
    .out_cr(amp_cr),
    .busy(busy_procamp)
  );

  mg_hinterp u_hinterp (
    .clk(clk_hinterp),
    .rst_n(rst_pix_sync_n),
    .scan_en(gate_test_pix),
    .advance(advance[3]),
    .in_valid(amp_valid),
    .in_first(amp_first),
    .in_last(amp_last),
    .in_fstart(amp_fstart),
    .in_field(amp_field),
    .in_odd(amp_odd),
    .in_y(amp_y),
    .in_cb(amp_cb),
    .in_cr(amp_cr),
    .out_valid(front_valid),
    .out_first(front_first),
    .out_last(front_last),
    .out_fstart(front_fstart),
    .out_field(front_field),
    .out_y(front_y),
    .out_cb(front_cb),
    .out_cr(front_cr),
    .busy(busy_hinterp)
  );

  // COLOR MATRIX
  mg_ycc_to_rgb u_ycc_to_rgb (
    .clk        (clk_ycc_to_rgb),
    .rst_n      (rst_pix_sync_n),
    .scan_en    (gate_test_pix),
    .advance    (advance[4]),
    .load       (load),
    .staged     (staged),
    .in_valid   (front_valid),
    .in_first   (front_first),
    .in_last    (front_last),
    .in_fstart  (front_fstart),
    .in_field   (front_field),
    .in_y       (front_y),
    .in_cb      (front_cb),
    .in_cr      (front_cr),
    .out_valid  (rgb_valid),
    .out_first  (rgb_first),
    .out_last   (rgb_last),
    .out_fstart (rgb_fstart),
    .out_field  (rgb_field),
    .out_y      (rgb_y),
    .out_r      (rgb_r),
    .out_g      (rgb_g),
    .out_b      (rgb_b),
    .busy       (busy_ycc_to_rgb)
  );

  // SOFT KNEE
  mg_knee u_knee (
    .clk        (clk_knee),
    .rst_n      (rst_pix_sync_n),
    .scan_en    (gate_test_pix),
    .advance    (advance[5]),
    .load       (load),
    .staged     (staged),
    .in_valid   (rgb_valid),
    .in_first   (rgb_first),
    .in_last    (rgb_last),
    .in_fstart  (rgb_fstart),
    .in_field   (rgb_field),
    .in_y       (rgb_y),
    .in_r       (rgb_r),
    .in_g       (rgb_g),
    .in_b       (rgb_b),
    .out_valid  (legal_valid),
    .out_first  (legal_first),
    .out_last   (legal_last),
    .out_fstart (legal_fstart),
    .out_field  (legal_field),
    .out_r      (legal_r),
    .out_g      (legal_g),
    .out_b      (legal_b),
    .corrected  (knee_corrected),
    .busy       (busy_knee)
  );

  // BACK MATRIX
  mg_rgb_to_ycc u_rgb_to_ycc (
    .clk        (clk_rgb_to_ycc),
    .rst_n      (rst_pix_sync_n),
    .scan_en    (gate_test_pix),
    .advance    (advance[6]),
    .load       (load),
    .staged     (staged),
    .in_valid   (legal_valid),
    .in_first   (legal_first),
    .in_last    (legal_last),
    .in_fstart  (legal_fstart),
    .in_field   (legal_field),
    .in_r       (legal_r),
    .in_g       (legal_g),
    .in_b       (legal_b),
    .out_valid  (ycc_valid),
    .out_first  (ycc_first),
    .out_last   (ycc_last),
    .out_fstart (ycc_fstart),
    .out_field  (ycc_field),
    .out_y      (ycc_y),
    .out_cb     (ycc_cb),
    .out_cr     (ycc_cr),
    .busy       (busy_rgb_to_ycc)
  );

  // DECIMATION
  mg_decimate #(
    .DECIM_TAPS (DECIM_TAPS)
  ) u_decimate (
    .clk        (clk_decimate),
    .rst_n      (rst_pix_sync_n),
    .scan_en    (gate_test_pix),
    .advance    (advance[7]),
    .load       (load),
    .staged     (staged),
    .in_valid   (ycc_valid),
    .in_first   (ycc_first),
    .in_last    (ycc_last),
    .in_fstart  (ycc_fstart),
    .in_field   (ycc_field),
    .in_y       (ycc_y),
    .in_cb      (ycc_cb),
    .in_cr      (ycc_cr),
    .out_valid  (decim_valid),
    .out_first  (decim_first),
    .out_last   (decim_last),
    .out_fstart (decim_fstart),
    .out_field  (decim_field),
    .out_y      (decim_y),
    .out_c      (decim_c),
    .busy       (busy_decimate)
  );

  // RE-CHECK
  mg_recheck u_recheck (
    .clk        (clk_recheck),
    .rst_n      (rst_pix_sync_n),
    .scan_en    (gate_test_pix),
    .advance    (advance[8]),
    .load       (load),
    .staged     (staged),
    .in_valid   (decim_valid),
    .in_first   (decim_first),
    .in_last    (decim_last),
    .in_fstart  (decim_fstart),
    .in_field   (decim_field),
    .in_y       (decim_y),
    .in_c       (decim_c),
    .out_valid  (final_valid),
    .out_first  (final_first),
    .out_last   (final_last),
    .out_fstart (final_fstart),
    .out_field  (final_field),
    .out_y      (final_y),
    .out_c      (final_c),
    .corrected  (recheck_corrected),
    .busy       (busy_recheck)
  );

  // OUTPUT
  mg_output u_output (
    .clk              (clk_output),
    .rst_n            (rst_pix_sync_n),
    .scan_en          (gate_test_pix),
    .advance          (advance[9]),
    .in_valid         (final_valid),
    .in_first         (final_first),
    .in_last          (final_last),
    .in_fstart        (final_fstart),
    .in_field         (final_field),
    .in_y             (final_y),
    .in_c             (final_c),
    .vout_valid       (output_valid),
    .vout_data        (vout_data),
    .vout_line_start  (vout_line_start),
    .vout_field_start (vout_field_start),
    .vout_field       (vout_field),
    .clip_luma        (clip_luma),
    .clip_chroma      (clip_chroma),
    .busy             (busy_output)
  );

  // COARSE CLOCK GATES
  // Each unit's gate opens while it holds data, in the cycle before data
  // arrives from upstream, and for the load strobe. The gates sit near the
  // clock root, ahead of the units' own stage gates.

  mg_clock_gate u_gate_vinterp (
    .clk         (clk_pix),
    .enable      (busy_vinterp | store_valid | load),
    .test_enable (gate_test_pix),
    .gated_clk   (clk_vinterp)
  );

  mg_clock_gate u_gate_procamp (
    .clk         (clk_pix),
    .enable      (busy_procamp | vert_valid | load),
    .test_enable (gate_test_pix),
    .gated_clk   (clk_procamp)
  );

  mg_clock_gate u_gate_hinterp (
    .clk         (clk_pix),
    .enable      (busy_hinterp | amp_valid),
    .test_enable (gate_test_pix),
    .gated_clk   (clk_hinterp)
  );

  mg_clock_gate u_gate_ycc_to_rgb (
    .clk         (clk_pix),
    .enable      (busy_ycc_to_rgb | front_valid | load),
    .test_enable (gate_test_pix),
    .gated_clk   (clk_ycc_to_rgb)
  );

  mg_clock_gate u_gate_knee (
    .clk         (clk_pix),
    .enable      (busy_knee | rgb_valid | load),
    .test_enable (gate_test_pix),
    .gated_clk   (clk_knee)
  );

  mg_clock_gate u_gate_rgb_to_ycc (
    .clk         (clk_pix),
    .enable      (busy_rgb_to_ycc | legal_valid | load),
    .test_enable (gate_test_pix),
    .gated_clk   (clk_rgb_to_ycc)
  );

  mg_clock_gate u_gate_decimate (
    .clk         (clk_pix),
    .enable      (busy_decimate | ycc_valid | load),
    .test_enable (gate_test_pix),
    .gated_clk   (clk_decimate)
  );

  mg_clock_gate u_gate_recheck (
    .clk         (clk_pix),
    .enable      (busy_recheck | decim_valid | load),
    .test_enable (gate_test_pix),
    .gated_clk   (clk_recheck)
  );

  mg_clock_gate u_gate_output (
    .clk         (clk_pix),
    .enable      (busy_output | final_valid),
    .test_enable (gate_test_pix),
    .gated_clk   (clk_output)
  );

  // REGISTER BANK
  mg_regs #(
    .DECIM_TAPS (DECIM_TAPS)
  ) u_regs (
    .clk                 (clk_fab),
    .rst_n               (rst_fab_n),
    .scan_en             (scan_en),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hresp           (ahb_hresp),
    .staged              (staged),
    .commit_req          (commit_req),
    .commit_ack          (commit_ack),
    .rst_pix_n           (rst_pix_sync_n),
    .snap_knee           (snap_knee),
    .snap_recheck        (snap_recheck),
    .snap_fields         (snap_fields),
    .snap_clip           (snap_clip),
    .count_req           (count_req),
    .count_ack           (count_ack),
    .status_gap          (status_gap),
    .status_dropped      (status_dropped),
    .status_line_error   (status_line_error),
    .status_field_active (status_field_active),
    .status_clear        (status_clear)
  );

endmodule
