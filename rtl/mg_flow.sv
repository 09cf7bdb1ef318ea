// Luma flow control with the pipeline advance and the pixel side of the commit and counter handshakes.
module mg_flow #(
  parameter int DECIM_TAPS = 15
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               snapshot_scan_en,
  input  logic               rst_fab_n,
  input  logic               vin_y_valid,
  output logic               vin_y_ready,
  input  logic [9:0]         vin_y_data,
  input  logic               vin_y_line_start,
  input  logic               vin_y_field_start,
  input  logic               vin_y_field,
  input  logic               bist_active,
  input  logic               luma_line_ok,
  // Only the geometry of the staged set is used here.
  // verilator lint_off UNUSEDSIGNAL
  input  mg_pkg::coeff_set_t staged,
  // verilator lint_on UNUSEDSIGNAL
  output logic [11:0]        width,
  output logic [10:0]        lines,
  input  logic               commit_req,
  output logic               commit_ack,
  output logic               load,
  input  logic               knee_corrected,
  input  logic               recheck_corrected,
  input  logic               clip_luma,
  input  logic               clip_chroma,
  output logic [23:0]        snap_knee,
  output logic [23:0]        snap_recheck,
  output logic [15:0]        snap_fields,
  output logic [23:0]        snap_clip,
  output logic               count_req,
  input  logic               count_ack,
  input  logic               status_clear,
  output logic               status_gap,
  output logic               status_dropped,
  output logic               status_line_error,
  output logic               status_field_active,
  output logic [9:0]         advance,
  output logic               s0_valid,
  output logic               s0_first,
  output logic               s0_last,
  output logic               s0_fstart,
  output logic               s0_field,
  output logic [9:0]         s0_y,
  output logic [10:0]        s0_line
);

  localparam int LATENCY = mg_pkg::pipeline_latency(DECIM_TAPS);
  localparam logic [5:0] DRAIN_LAST = 6'(LATENCY - 1);
  localparam mg_pkg::coeff_set_t RESET_SET = mg_pkg::coeff_reset(DECIM_TAPS);

  typedef enum logic [1:0] {
    IDLE   = 2'd0,
    ACTIVE = 2'd1,
    DRAIN  = 2'd2
  } state_t;

  // CROSSINGS
  logic commit_req_sync;
  logic count_ack_sync;
  logic clear_toggle_sync;
  logic fab_running;

  mg_sync u_sync_commit_req (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (commit_req),
    .q    (commit_req_sync)
  );

  mg_sync u_sync_count_ack (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (count_ack),
    .q    (count_ack_sync)
  );

  // These two keep sampling through a pixel reset. The clear toggle falls
  // early in a pixel reset, and its edge passes while the status bits are
  // still held clear.
  mg_sync u_sync_status_clear (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (status_clear),
    .q    (clear_toggle_sync)
  );

  mg_sync u_sync_fab_reset (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (rst_fab_n),
    .q    (fab_running)
  );

  // STATUS CLEAR EDGE
  logic clear_toggle_delayed;
  logic clear_toggle_previous;
  logic status_clear_pulse;

  always_ff @(posedge clk) begin
    clear_toggle_delayed <= clear_toggle_sync;
    clear_toggle_previous <= clear_toggle_delayed;
  end

  assign status_clear_pulse = clear_toggle_delayed != clear_toggle_previous;

  // STATE
  state_t      state;
  state_t      state_next;
  logic        mid_line;
  logic        mid_line_next;
  logic [10:0] pixel_count;      // next pixel of the line
  logic [10:0] line_count;       // line in progress, or the next one
  logic [5:0]  drain_count;
  logic [9:0]  active_width;     // pixels per line, bits 11:2
  logic [9:0]  active_lines;     // lines per field, bits 10:1

  assign width = {active_width, 2'b00};
  assign lines = {active_lines, 1'b0};

  // POSITION
  // Compares and increments work on registers only, for the next pixel
  // inside a field and for a field-start pixel. The luma inputs arrive late
  // in the cycle, so they only choose between the two.
  logic        line_end_inside;
  logic        field_end_inside;
  logic        line_end_start;
  logic        field_end_start;
  logic [10:0] pixel_count_inside;
  logic [10:0] line_count_inside;

  assign line_end_inside = {1'b0, pixel_count} == width - 12'd1;
  assign field_end_inside = line_end_inside && line_count == lines - 11'd1;
  assign line_end_start = width == 12'd1;
  assign field_end_start = line_end_start && lines == 11'd1;
  assign pixel_count_inside = line_end_inside ? 11'd0 : pixel_count + 11'd1;
  assign line_count_inside = line_end_inside ? line_count + 11'd1 : line_count;

  // ACCEPTED PIXEL
  logic accept;
  logic field_begin;
  logic pixel_taken;
  logic line_end;
  logic field_end;
  logic drain_done;

  assign accept = vin_y_valid && vin_y_ready;
  assign field_begin = accept && state == IDLE && vin_y_field_start && vin_y_line_start;
  assign pixel_taken = field_begin || (accept && state == ACTIVE);
  assign line_end = field_begin ? line_end_start : line_end_inside;
  assign field_end = field_begin ? field_end_start : field_end_inside;
  assign drain_done = state == DRAIN && drain_count == 6'd0;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (field_begin) begin
          state_next = field_end ? DRAIN : ACTIVE;
        end
      end
      ACTIVE: begin
        if (pixel_taken && field_end) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (drain_done) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  assign mid_line_next = pixel_taken ? !line_end : mid_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      drain_count <= 6'd0;
    end else begin
      state <= state_next;
      if (state != DRAIN) begin
        drain_count <= DRAIN_LAST;
      end else begin
        drain_count <= drain_count - 6'd1;
      end
    end
  end

  // STAGE 0 AND POSITION
  // Gates in front of registers with an asynchronous reset also open while
  // the reset is asserted. A simulation that starts at random with the reset
  // already low sees no reset edge, and the first clock in reset clears them.
  logic in_reset;
  logic pixel_clk;
  logic line_change;
  logic line_clk;

  assign in_reset = !rst_n;

  mg_clock_gate u_gate_pixel (
    .clk        (clk),
    .enable     (pixel_taken || in_reset),
    .test_enable(scan_en),
    .gated_clk  (pixel_clk)
  );

  always_ff @(posedge pixel_clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_count <= 11'd0;
      mid_line <= 1'b0;
      s0_y <= 10'd0;
      s0_first <= 1'b0;
      s0_last <= 1'b0;
      s0_fstart <= 1'b0;
      s0_field <= 1'b0;
    end else if (field_begin) begin
      pixel_count <= line_end_start ? 11'd0 : 11'd1;
      mid_line <= !line_end_start;
      s0_y <= vin_y_data;
      s0_first <= 1'b1;
      s0_last <= line_end_start;
      s0_fstart <= 1'b1;
      s0_field <= vin_y_field;
    end else begin
      pixel_count <= pixel_count_inside;
      mid_line <= !line_end_inside;
      s0_y <= vin_y_data;
      s0_first <= pixel_count == 11'd0;
      s0_last <= line_end_inside;
      s0_fstart <= 1'b0;
    end
  end

  // LINE POSITION
  // The line registers change only at a field start, at a line end, and on the
  // pixel after a line end. Outside ACTIVE a taken pixel is a field start.
  assign line_change = state != ACTIVE || line_end_inside || s0_line != line_count;

  mg_clock_gate u_gate_line (
    .clk        (clk),
    .enable     ((pixel_taken && line_change) || in_reset),
    .test_enable(scan_en),
    .gated_clk  (line_clk)
  );

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_count <= 11'd0;
      s0_line <= 11'd0;
    end else if (field_begin) begin
      line_count <= line_end_start ? 11'd1 : 11'd0;
      s0_line <= 11'd0;
    end else begin
      line_count <= line_count_inside;
      s0_line <= line_count;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= pixel_taken;
    end
  end

  // ACTIVE GEOMETRY
  logic geometry_clk;

  mg_clock_gate u_gate_geometry (
    .clk        (clk),
    .enable     (load || in_reset),
    .test_enable(scan_en),
    .gated_clk  (geometry_clk)
  );

  always_ff @(posedge geometry_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_width <= RESET_SET.width[11:2];
      active_lines <= RESET_SET.lines[10:1];
    end else begin
      active_width <= staged.width[11:2];
      active_lines <= staged.lines[10:1];
    end
  end

  // COMMIT HANDSHAKE
  // No request is taken in a cycle that accepts a pixel. A field-start pixel
  // one cycle ahead of a load would otherwise run on two sets.
  logic commit_take;
  logic commit_ack_next;
  logic commit_idle_next;

  assign commit_take = state == IDLE && commit_req_sync && !commit_ack && !accept && fab_running;
  assign commit_ack_next = commit_take || (commit_ack && commit_req_sync && fab_running);
  assign commit_idle_next = !commit_req_sync && !commit_ack_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_ack <= 1'b0;
      load <= 1'b0;
    end else begin
      commit_ack <= commit_ack_next;
      load <= commit_take;
    end
  end

  // COUNTER HANDSHAKE
  // While the fabric side is in reset no request is raised, so video goes on
  // and the first field that ends after the reset is delivered.
  logic count_req_next;
  logic transfer_idle_next;

  always_comb begin
    count_req_next = count_req;
    if (!fab_running) begin
      count_req_next = 1'b0;
    end else if (drain_done) begin
      count_req_next = 1'b1;
    end else if (count_ack_sync) begin
      count_req_next = 1'b0;
    end
  end

  assign transfer_idle_next = !count_req_next && !count_ack_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_req <= 1'b0;
    end else begin
      count_req <= count_req_next;
    end
  end

  // READY AND ADVANCE
  logic ready_next;
  logic advance_next;
  logic advance_line_store;
  logic advance_vinterp;
  logic advance_procamp;
  logic advance_hinterp;
  logic advance_ycc_to_rgb;
  logic advance_knee;
  logic advance_rgb_to_ycc;
  logic advance_decimate;
  logic advance_recheck;
  logic advance_output;

  always_comb begin
    ready_next = 1'b0;
    if (bist_active) begin
      ready_next = 1'b0;
    end else if (state_next == ACTIVE) begin
      ready_next = mid_line_next || luma_line_ok;
    end else if (state_next == IDLE) begin
      ready_next = commit_idle_next && transfer_idle_next && luma_line_ok;
    end
  end

  assign advance_next = !(mid_line && !accept);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vin_y_ready <= 1'b0;
    end else begin
      vin_y_ready <= ready_next;
    end
  end

  // Ten equal copies, one for each unit's stage enables.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance_line_store <= 1'b1;
      advance_vinterp <= 1'b1;
      advance_procamp <= 1'b1;
      advance_hinterp <= 1'b1;
      advance_ycc_to_rgb <= 1'b1;
      advance_knee <= 1'b1;
      advance_rgb_to_ycc <= 1'b1;
      advance_decimate <= 1'b1;
      advance_recheck <= 1'b1;
      advance_output <= 1'b1;
    end else begin
      advance_line_store <= advance_next;
      advance_vinterp <= advance_next;
      advance_procamp <= advance_next;
      advance_hinterp <= advance_next;
      advance_ycc_to_rgb <= advance_next;
      advance_knee <= advance_next;
      advance_rgb_to_ycc <= advance_next;
      advance_decimate <= advance_next;
      advance_recheck <= advance_next;
      advance_output <= advance_next;
    end
  end

  assign advance = {
    advance_output,
    advance_recheck,
    advance_decimate,
    advance_rgb_to_ycc,
    advance_knee,
    advance_ycc_to_rgb,
    advance_hinterp,
    advance_procamp,
    advance_vinterp,
    advance_line_store
  };

  // STATUS
  logic gap_event;
  logic dropped_event;
  logic line_error_event;

  assign gap_event = !advance_next;
  assign dropped_event = accept && state == IDLE && !field_begin;
  assign line_error_event = accept && state == ACTIVE
      && (vin_y_line_start != (pixel_count == 11'd0) || vin_y_field_start);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_gap <= 1'b0;
      status_dropped <= 1'b0;
      status_line_error <= 1'b0;
      status_field_active <= 1'b0;
    end else begin
      if (gap_event) begin
        status_gap <= 1'b1;
      end else if (status_clear_pulse) begin
        status_gap <= 1'b0;
      end
      if (dropped_event) begin
        status_dropped <= 1'b1;
      end else if (status_clear_pulse) begin
        status_dropped <= 1'b0;
      end
      if (line_error_event) begin
        status_line_error <= 1'b1;
      end else if (status_clear_pulse) begin
        status_line_error <= 1'b0;
      end
      status_field_active <= state_next != IDLE;
    end
  end

  // CORRECTION COUNTERS
  logic        counters_clk;
  logic [23:0] knee_count;
  logic [23:0] recheck_count;
  logic [23:0] knee_total;
  logic [23:0] recheck_total;

  assign knee_total = (knee_corrected && knee_count != 24'hFFFFFF) ? knee_count + 24'd1 : knee_count;
  assign recheck_total = (recheck_corrected && recheck_count != 24'hFFFFFF) ? recheck_count + 24'd1 : recheck_count;

  // The clip flags come from the far end of the pipeline, so they are
  // registered here and counted a cycle later. The drain of a field ends a
  // cycle after its last output load, so the last pixel's flags still
  // count in that field. Up to two samples clip in a pixel, so the sum
  // carries into bit 24 only past the top.
  logic        clip_luma_seen;
  logic        clip_chroma_seen;
  logic [23:0] clip_count;
  logic [23:0] clip_total;
  logic [1:0]  clip_samples;
  logic [24:0] clip_sum;

  assign clip_samples = 2'(clip_luma_seen) + 2'(clip_chroma_seen);
  assign clip_sum = {1'b0, clip_count} + 25'(clip_samples);
  assign clip_total = clip_sum[24] ? 24'hFFFFFF : clip_sum[23:0];

  mg_clock_gate u_gate_counters (
    .clk        (clk),
    .enable     (knee_corrected || recheck_corrected || clip_luma || clip_chroma || clip_luma_seen || clip_chroma_seen
                 || drain_done || in_reset),
    .test_enable(scan_en),
    .gated_clk  (counters_clk)
  );

  always_ff @(posedge counters_clk or negedge rst_n) begin
    if (!rst_n) begin
      clip_luma_seen <= 1'b0;
      clip_chroma_seen <= 1'b0;
    end else begin
      clip_luma_seen <= clip_luma;
      clip_chroma_seen <= clip_chroma;
    end
  end

  always_ff @(posedge counters_clk or negedge rst_n) begin
    if (!rst_n) begin
      knee_count <= 24'd0;
      recheck_count <= 24'd0;
      clip_count <= 24'd0;
    end else if (drain_done) begin
      knee_count <= 24'd0;
      recheck_count <= 24'd0;
      clip_count <= 24'd0;
    end else begin
      knee_count <= knee_total;
      recheck_count <= recheck_total;
      clip_count <= clip_total;
    end
  end

  // SNAPSHOT
  // The snapshot is held data for the fabric side, so a pixel reset clears it
  // only eight cycles after it is asserted, when no capture can be under way.
  // Its gate takes scan_en alone and stays shut in reset until that clear.
  // The snapshot's field count is also the running field counter.
  logic       resetting;
  logic [6:0] reset_age;
  logic       snapshot_clear;
  logic       snapshot_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resetting <= 1'b1;
    end else begin
      resetting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    reset_age <= {reset_age[5:0], resetting};
  end

  assign snapshot_clear = reset_age[6] && resetting;

  mg_clock_gate u_gate_snapshot (
    .clk        (clk),
    .enable     (drain_done || snapshot_clear),
    .test_enable(snapshot_scan_en),
    .gated_clk  (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (snapshot_clear) begin
      snap_knee <= 24'd0;
      snap_recheck <= 24'd0;
      snap_clip <= 24'd0;
      snap_fields <= 16'd0;
    end else begin
      snap_knee <= knee_total;
      snap_recheck <= recheck_total;
      snap_clip <= clip_total;
      snap_fields <= snap_fields + 16'd1;
    end
  end

endmodule
