// Checkers bound into the register bank, the flow control and the output stage for the counter, clip and commit rules.
module mg_counter_probe (
  input wire        clk,
  input wire [23:0] snap_knee,
  input wire [23:0] snap_recheck,
  input wire [15:0] snap_fields,
  input wire [23:0] snap_clip,
  input wire [23:0] knee_count,
  input wire [23:0] recheck_count,
  input wire [15:0] field_count,
  input wire [23:0] clip_count
);

  bit enabled = 1'b0;
  bit started = 1'b0;
  logic [87:0] held;               // counters before the last edge
  logic [87:0] offered;            // snapshot at the last edge
  logic [87:0] written;
  int loads = 0;

  initial begin
    enabled = $test$plusargs("counter_probes");
    if (enabled) $display("counter probes: counter registers checked in %m");
  end

  // ONE WRITE FOR ALL FOUR
  // The registers as seen at an edge are what the edge before left, so each
  // edge is judged one cycle late. An asynchronous reset gives zeros.
  always @(posedge clk) if (enabled) begin
    written = {knee_count, recheck_count, field_count, clip_count};
    if (started && written !== held) begin
      if (written === offered) begin
        loads++;
        if (loads == 1) $display("counter probes: first snapshot written in one cycle at %0.3f ns", $realtime);
      end else if (written !== '0)
        $error("counter probe: KNEE_COUNT %0d, RECHECK_COUNT %0d, FIELD_COUNT %0d, CLIP_COUNT %0d are neither held (%0d %0d %0d %0d) nor the snapshot (%0d %0d %0d %0d) nor cleared",
               knee_count, recheck_count, field_count, clip_count, held[87:64], held[63:40], held[39:24], held[23:0],
               offered[87:64], offered[63:40], offered[39:24], offered[23:0]);
    end
    held = written;
    offered = {snap_knee, snap_recheck, snap_fields, snap_clip};
    started = 1'b1;
  end

endmodule

module mg_flow_probe (
  input wire                     clk,
  input wire                     rst_n,
  input wire                     rst_fab_n,
  input wire                     clip_luma,
  input wire                     clip_chroma,
  input wire [23:0]              snap_knee,
  input wire [23:0]              snap_recheck,
  input wire [15:0]              snap_fields,
  input wire [23:0]              snap_clip,
  input wire                     commit_req,
  input wire                     load,
  input mg_pkg::coeff_set_t      staged,
  input wire                     status_clear,
  input wire                     clear_toggle_sync,
  input wire                     fab_running
);

  bit enabled = 1'b0;

  initial begin
    enabled = $test$plusargs("counter_probes");
    if (enabled) $display("counter probes: clip count, snapshot clear, commit set and synchronizers checked in %m");
  end

  // SNAPSHOT CLEAR
  // No read can return the cleared snapshot, because the next snapshot is
  // written before the count request rises. Only this check sees its value.
  always @(posedge clk) if (enabled) begin
    if (snap_fields === 16'd0 && {snap_knee, snap_recheck, snap_clip} !== '0)
      $error("counter probe: the snapshot was cleared to KNEE %0d, RECHECK %0d, CLIP %0d instead of zero",
             snap_knee, snap_recheck, snap_clip);
  end

  // CLIP COUNT
  // Every flag of the output stage between two snapshots belongs to the
  // field that the second one closes. The snapshot is seen by its field
  // count, one edge after it is written, so its own edge is still counted.
  logic [15:0] fields_seen;
  int unsigned clipped = 0;

  always @(posedge clk) if (enabled) begin
    if (!rst_n) begin
      clipped = 0;
    end else if (snap_fields !== fields_seen) begin
      if (snap_clip !== 24'(clipped))
        $error("counter probe: field %0d closed with a clip count of %0d, but the output stage clipped %0d samples",
               snap_fields, snap_clip, clipped);
      clipped = 0;
    end
    if (rst_n) clipped += 32'(clip_luma === 1'b1) + 32'(clip_chroma === 1'b1);
    fields_seen = snap_fields;
  end

  // COMMITTED SET
  // A load must take the staged set as it stood when the commit request was
  // first seen. The fabric reset clears the staged set a few cycles in, so a
  // late load would take the reset set or a set partly written after it.
  mg_pkg::coeff_set_t requested;
  bit request_seen = 1'b0;
  bit request_before = 1'b0;

  always @(posedge clk) if (enabled) begin
    if (commit_req === 1'b1 && !request_before) begin
      requested = staged;
      request_seen = 1'b1;
    end
    if (load === 1'b1) begin
      if (!request_seen) $error("counter probe: a load with no commit request before it");
      else if (staged !== requested) $error("counter probe: a load took a staged set that changed after the commit request");
      request_seen = 1'b0;
    end
    request_before = commit_req === 1'b1;
  end

  // UNRESET SYNCHRONIZERS
  // The status-clear toggle and the fabric reset are sampled through the
  // pixel reset. Each synchronizer output must follow an input that was
  // steady for its last three samples.
  logic [2:0] clear_samples;
  logic [2:0] fabric_samples;

  always @(posedge clk) if (enabled) begin
    if ((clear_samples == 3'b000 || clear_samples == 3'b111) && clear_toggle_sync !== clear_samples[0])
      $error("counter probe: the status-clear synchronizer reads %b, while the toggle has been %b for three cycles",
             clear_toggle_sync, clear_samples[0]);
    if ((fabric_samples == 3'b000 || fabric_samples == 3'b111) && fab_running !== fabric_samples[0])
      $error("counter probe: the fabric reset synchronizer reads %b, while rst_fab_n has been %b for three cycles",
             fab_running, fabric_samples[0]);
    clear_samples = {clear_samples[1:0], status_clear};
    fabric_samples = {fabric_samples[1:0], rst_fab_n};
  end

endmodule

// Fields whose first or last pixel clips, so that a log shows the field edges
// were reached. It checks nothing.
module mg_output_probe (
  input wire clk,
  input wire rst_n,
  input wire advance,
  input wire in_valid,
  input wire in_fstart,
  input wire clip_luma,
  input wire clip_chroma
);

  bit enabled = 1'b0;
  bit loaded = 1'b0;
  logic [1:0] last_clips;          // luma, chroma of the last pixel out
  logic [3:0] reported = '0;       // first luma, first chroma, last luma, last chroma

  initial enabled = $test$plusargs("counter_probes");

  task automatic report(input int which, input string edge_name, input string sample);
    if (reported[which]) return;
    reported[which] = 1'b1;
    $display("counter probes: the %s pixel of a field clips its %s sample at %0.3f ns", edge_name, sample, $realtime);
  endtask

  always @(posedge clk) if (enabled) begin
    if (!rst_n) begin
      loaded = 1'b0;
    end else if (advance === 1'b1 && in_valid === 1'b1) begin
      if (in_fstart === 1'b1) begin
        if (loaded && last_clips[1]) report(2, "last", "luma");
        if (loaded && last_clips[0]) report(3, "last", "chroma");
        if (clip_luma === 1'b1) report(0, "first", "luma");
        if (clip_chroma === 1'b1) report(1, "first", "chroma");
      end
      last_clips = {clip_luma === 1'b1, clip_chroma === 1'b1};
      loaded = 1'b1;
    end
  end

endmodule

// Clock gate edges for the power rules below, counted by cell. The cells keep
// their instance paths in the flat netlist of the mutant check, where the
// units' own signals have no names. An edge passed by the scan enable, which
// the pixel reset also raises, is counted apart.
package mg_gate_count_pkg;
  int unsigned window_edges = 0;       // decimation window
  int unsigned center_edges = 0;       // first product stage, clocked by a valid center
  int unsigned write_edges = 0;        // chroma write side
  int unsigned forced_edges = 0;       // any of the three with SCE high
  int          window_entries = 0;     // luma store entries of the window
  bit [2:0]    found = '0;             // window, center, write
endpackage

module mg_gate_counter (
  input wire GCLK,
  input wire SCE
);

  int role = 0;
  string path;
  string prefix = "mugwort_gl_tb.dut.";

  // Kept at module level, because locals in the initial block would add its
  // scope name to %m.
  initial begin
    path = $sformatf("%m");
    if (path == {prefix, "u_decimate.u_gate_window.u_cell.u_gate_counter"}) role = 1;
    if (path == {prefix, "u_decimate.g_stage[1].u_gate_stage.u_cell.u_gate_counter"}) role = 2;
    if (path == {prefix, "u_line_store.u_gate_write.u_cell.u_gate_counter"}) role = 3;
    if (role > 0) mg_gate_count_pkg::found[role-1] = 1'b1;
    for (int entry = 0; entry < 32; entry++)
      if (path == $sformatf("%su_decimate.g_window_store[%0d].u_gate_entry.u_cell.u_gate_counter", prefix, entry))
        mg_gate_count_pkg::window_entries++;
  end

  always @(posedge GCLK) begin
    if (role > 0 && SCE !== 1'b0) mg_gate_count_pkg::forced_edges++;
    else if (role == 1) mg_gate_count_pkg::window_edges++;
    else if (role == 2) mg_gate_count_pkg::center_edges++;
    else if (role == 3) mg_gate_count_pkg::write_edges++;
  end

endmodule

module mg_gate_rules (
  input wire clk_pix,
  input wire vin_c_ready,
  input wire bist_en,
  input wire scan_mode
);

  import mg_gate_count_pkg::*;

  bit enabled = 1'b0;
  bit started = 1'b0;
  int unsigned window_before = 0;
  int unsigned center_before = 0;
  int unsigned write_before = 0;
  int unsigned forced_before = 0;
  int lead = 0;                    // window edges since the last center edge
  bit held_reported = 1'b0;
  logic ready_before = 1'b1;
  bit quiet_before = 1'b0;

  initial begin
    enabled = $test$plusargs("counter_probes");
    if (enabled) $display("counter probes: decimation window and chroma write clocks checked in %m");
  end

  // Each posedge is judged at the negedge after it, once every gate has
  // counted its edge.
  always @(negedge clk_pix) if (enabled) begin
    bit window;
    bit center;
    bit write;
    bit quiet;

    if (!started) begin
      started = 1'b1;
      if (found != 3'b111 || window_entries == 0)
        $error("counter probe: no count from the clock gates (window, center, write found %b, %0d window entries)",
               found, window_entries);
    end

    window = window_edges != window_before;
    center = center_edges != center_before;
    write = write_edges != write_before;
    quiet = forced_edges == forced_before && bist_en === 1'b0 && scan_mode === 1'b0;
    window_before = window_edges;
    center_before = center_edges;
    write_before = write_edges;
    forced_before = forced_edges;

    // DECIMATION WINDOW
    // A pixel enters the window and is the center window_entries + 1
    // advances later, so every run of window edges must end in a center edge
    // within that many edges. A reset empties the window.
    if (!quiet) begin
      lead = 0;
    end else begin
      if (center && !window) $error("counter probe: the first product stage was clocked without the decimation window");
      if (window) lead = center ? 0 : lead + 1;
      if (lead > window_entries + 1)
        $error("counter probe: the decimation window was clocked %0d times with no pixel reaching the center", lead);
    end

    // CHROMA WRITE SIDE
    // vin_c_ready low before and after an edge means a line start waited in
    // the input register for its slot, and the write side must not be clocked.
    if (quiet && quiet_before && ready_before === 1'b0 && vin_c_ready === 1'b0) begin
      if (!held_reported) $display("counter probes: a chroma line start first waited for its slot at %0.3f ns", $realtime);
      held_reported = 1'b1;
      if (write) $error("counter probe: the chroma write clock ran while a line start waited for its slot");
    end
    ready_before = vin_c_ready;
    quiet_before = quiet;
  end

endmodule

// A ready or vout_valid flop, whose output reaches its port through an AND
// gate with rst_pix_n. That path is false for setup, which holds only while
// the flop is clear whenever rst_pix_n rises.
module mg_release_probe (
  input wire flop
);

  bit enabled = 1'b0;
  bit released = 1'b0;

  initial enabled = $test$plusargs("counter_probes");

  always @(posedge mugwort_gl_tb.rst_pix_n) if (enabled) begin
    if (flop !== 1'b0) $error("counter probe: a ready or vout_valid flop is not clear as rst_pix_n rises (%m)");
    else if (!released) $display("counter probes: the flop was clear at a pixel reset release in %m");
    released = 1'b1;
  end

endmodule

bind mg_regs mg_counter_probe u_counter_probe (.*);
bind mg_flow mg_flow_probe u_counter_probe (.*);
bind mg_output mg_output_probe u_counter_probe (.*);
bind mugwort_gl mg_gate_rules u_gate_rules (.*);
bind mg_flow mg_release_probe u_release_probe (.flop(vin_y_ready));
bind mg_line_store mg_release_probe u_release_probe (.flop(vin_c_ready));
bind mg_output mg_release_probe u_release_probe (.flop(vout_valid));
bind sg13g2_slgcp_1 mg_gate_counter u_gate_counter (.*);
