// Applies both resets for their minimum lengths to a netlist that starts unknown and checks every flop and the control outputs.
`timescale 1ns/1ps

module reset_x_tb;

  localparam int PIX_RESET_CYCLES = 16;
  localparam int FAB_RESET_CYCLES = 8;
  localparam int WATCH_CYCLES = 64;
  localparam int OUTPUTS = 8;
  localparam int LISTED = 12;

  // CLOCKS
  // Both phases of clk_pix are whole picoseconds, so that the period is
  // exactly the one given.
  logic clk_pix = 1'b0;
  logic clk_fab = 1'b0;
  int pix_edges = 0;
  int fab_edges = 0;
  real pix_period_ns;
  real pix_high_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", pix_period_ns)) $fatal(1, "no +period_ns for clk_pix");
    if (pix_period_ns <= 0.0) $fatal(1, "+period_ns=%0f is no period for clk_pix", pix_period_ns);
    pix_high_ns = $rtoi(pix_period_ns * 500.0 + 0.5) / 1000.0;
    $display("RESET clk_pix period %0.3f ns", pix_period_ns);
    #1ns;
    forever begin
      clk_pix = 1'b1;
      #(pix_high_ns);
      clk_pix = 1'b0;
      #(pix_period_ns - pix_high_ns);
    end
  end

  initial begin
    #3.1ns;
    forever begin
      clk_fab = 1'b1;
      #8.333ns;
      clk_fab = 1'b0;
      #8.334ns;
    end
  end

  always @(posedge clk_pix) pix_edges++;
  always @(posedge clk_fab) fab_edges++;

  // DESIGN
  // Every input but the resets holds an idle value from the start. The
  // resets are high at first, so that the netlist starts from all X.
  logic rst_pix_n = 1'b1;
  logic rst_fab_n = 1'b1;
  wire [OUTPUTS-1:0] control;

  mugwort_gl dut (
    .clk_pix(clk_pix),
    .clk_fab(clk_fab),
    .rst_pix_n(rst_pix_n),
    .rst_fab_n(rst_fab_n),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(),
    .vin_y_valid(1'b0),
    .vin_y_ready(control[0]),
    .vin_y_data(10'd0),
    .vin_y_line_start(1'b0),
    .vin_y_field_start(1'b0),
    .vin_y_field(1'b0),
    .vin_c_valid(1'b0),
    .vin_c_ready(control[1]),
    .vin_c_data(20'd0),
    .vin_c_line_start(1'b0),
    .vin_c_field_start(1'b0),
    .vin_c_field(1'b0),
    .vout_valid(control[2]),
    .vout_data(),
    .vout_line_start(control[3]),
    .vout_field_start(control[4]),
    .vout_field(control[5]),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(control[6]),
    .ahb_hrdata(),
    .ahb_hresp(control[7]),
    .bist_en(1'b0),
    .bist_select(5'd0),
    .bist_write(1'b0),
    .bist_read(1'b0),
    .bist_addr(9'd0),
    .bist_data_in(64'd0),
    .bist_mask(64'd0),
    .bist_data_out()
  );

  string names [OUTPUTS] = '{"vin_y_ready", "vin_c_ready", "vout_valid", "vout_line_start",
                             "vout_field_start", "vout_field", "ahb_hreadyout", "ahb_hresp"};

  // REGISTERS WITHOUT AN ASYNCHRONOUS RESET
  // The staged set, the counter snapshot and the status clear toggle clear
  // synchronously, their delay lines and the reset-free synchronizers settle
  // from clocked inputs. Every other flop must be known as soon as its reset
  // is asserted.
  string unreset [$] = '{"u_regs.g_staged[", "u_regs.reset_age[", "u_regs.u_sync_pix_reset.", "u_regs.status_clear",
                         "u_flow.snap_knee[", "u_flow.snap_recheck[", "u_flow.snap_fields[", "u_flow.snap_clip[",
                         "u_flow.reset_age[", "u_flow.clear_toggle_delayed", "u_flow.clear_toggle_previous",
                         "u_flow.u_sync_status_clear.", "u_flow.u_sync_fab_reset."};

  // FLOP WATCH
  // Each flop of the netlist reports itself at the two sampling points. The
  // spare flops of a layout netlist are counted as a class of their own.
  // They are held in reset by tie cells, so they must be known at both.
  event at_assertion;
  event after_watch;
  int flops = 0;
  int unknown_at_assertion = 0;
  int unknown_unlisted = 0;
  int unknown_after = 0;
  int spare_flops = 0;
  int spare_unknown = 0;

  function automatic string flop_name(input string path);
    string prefix;
    prefix = "reset_x_tb.dut.";
    if (path.len() > prefix.len() && path.substr(0, prefix.len() - 1) == prefix)
      path = path.substr(prefix.len(), path.len() - 1);
    for (int position = 0; position < path.len(); position++)
      if (path[position] == "$") return path.substr(0, position - 1);
    return path;
  endfunction

  function automatic bit listed_unreset(input string name);
    foreach (unreset[k])
      if (name.len() >= unreset[k].len() && name.substr(0, unreset[k].len() - 1) == unreset[k]) return 1'b1;
    return 1'b0;
  endfunction

  // USED SPARE FLOPS
  // A change that wires spare flops into the logic lists the register each
  // one holds (+used_registers=FILE, columns spare and register). Each is
  // judged as that register, so that a staged bit may be unknown at the
  // assertion like the rest of the staged set.
  string used_register [string];
  bit used_read = 1'b0;
  int used_flops = 0;

  function automatic void read_used_registers();
    string path;
    string line;
    string spare_name;
    string register_name;
    int file;
    used_read = 1'b1;
    if (!$value$plusargs("used_registers=%s", path)) return;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot read %s", path);
    void'($fgets(line, file));
    if ($sscanf(line, "%s %s", spare_name, register_name) != 2 || spare_name != "spare" || register_name != "register")
      $fatal(1, "%s has no spare and register columns", path);
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "%s", spare_name) != 1) continue;
      if ($sscanf(line, "%s %s", spare_name, register_name) != 2) $fatal(1, "unreadable line in %s: %s", path, line);
      used_register[spare_name] = register_name;
    end
    $fclose(file);
  endfunction

  // The instance of a spare flop, less the watch bound into it.
  function automatic string used_name(input string name);
    string watch;
    watch = ".u_reset_watch";
    if (!used_read) read_used_registers();
    if (name.len() > watch.len() && name.substr(name.len() - watch.len(), name.len() - 1) == watch)
      name = name.substr(0, name.len() - watch.len() - 1);
    if (used_register.exists(name)) return used_register[name];
    return "";
  endfunction

  function automatic bit spare(input string name);
    return name.len() > 6 && name.substr(0, 5) == "spare_" && used_name(name) == "";
  endfunction

  function automatic void flop_seen(input string path);
    if (spare(flop_name(path))) spare_flops++;
    else flops++;
    if (used_name(flop_name(path)) != "") used_flops++;
  endfunction

  function automatic void flop_at_assertion(input string path, input logic q);
    string name;
    if (q === 1'b0 || q === 1'b1) return;
    name = flop_name(path);
    if (used_name(name) != "") name = used_name(name);
    if (spare(name)) begin
      spare_unknown++;
      if (spare_unknown <= LISTED) $display("RESET spare flop %s unknown at the assertion", name);
      return;
    end
    unknown_at_assertion++;
    if (listed_unreset(name)) return;
    unknown_unlisted++;
    if (unknown_unlisted <= LISTED) $display("RESET flop %s unknown with its reset asserted", name);
  endfunction

  function automatic void flop_after_watch(input string path, input logic q);
    string name;
    if (q === 1'b0 || q === 1'b1) return;
    name = flop_name(path);
    if (spare(name)) begin
      spare_unknown++;
      if (spare_unknown <= LISTED) $display("RESET spare flop %s unknown after the resets", name);
      return;
    end
    if (used_name(name) != "") name = used_name(name);
    unknown_after++;
    if (unknown_after <= LISTED) $display("RESET flop %s unknown after the resets", name);
  endfunction

  // RESETS
  // Both are asserted together between clock edges. rst_fab_n is released
  // on its clock edge, as AMBA asks of HRESETn, and rst_pix_n between edges.
  logic pix_done = 1'b0;
  logic fab_done = 1'b0;
  logic assertion_sampled = 1'b0;

  initial begin
    int pix_before;
    int fab_before;
    repeat (4) @(posedge clk_pix);
    #2ns;
    $display("RESET before the resets: %0d of %0d control outputs unknown", $countbits(control, 1'bx, 1'bz), OUTPUTS);
    rst_pix_n = 1'b0;
    rst_fab_n = 1'b0;
    pix_before = pix_edges;
    fab_before = fab_edges;

    // The flops are sampled before either clock has an edge, so that a flop
    // clocked through the open gates cannot hide a reset it lacks.
    #1ns;
    if (pix_edges != pix_before || fab_edges != fab_before) $error("a clock edge fell between the assertion and the sample");
    -> at_assertion;
    #0.1ns;
    assertion_sampled = 1'b1;

    fork
      begin
        repeat (PIX_RESET_CYCLES) @(posedge clk_pix);
        #2ns;
        rst_pix_n = 1'b1;
        pix_done = 1'b1;
      end
      begin
        repeat (FAB_RESET_CYCLES) @(posedge clk_fab);
        rst_fab_n = 1'b1;
        fab_done = 1'b1;
      end
    join
  end

  // WATCH
  // Each output is sampled at every falling edge of clk_pix from the end
  // of both resets on.
  int unknown [OUTPUTS];
  logic [OUTPUTS-1:0] first_value;

  initial begin
    int failures;
    wait (pix_done && fab_done);
    @(negedge clk_pix);
    first_value = control;
    for (int cycle = 0; cycle < WATCH_CYCLES; cycle++) begin
      for (int k = 0; k < OUTPUTS; k++) begin
        if (control[k] !== 1'b0 && control[k] !== 1'b1) unknown[k]++;
      end
      @(negedge clk_pix);
    end
    -> after_watch;
    #0.1ns;

    failures = 0;
    for (int k = 0; k < OUTPUTS; k++) begin
      if (unknown[k] == 0) begin
        $display("RESET %s %b known PASS", names[k], first_value[k]);
      end else begin
        failures++;
        $display("RESET %s %b unknown in %0d of %0d cycles FAIL", names[k], first_value[k], unknown[k], WATCH_CYCLES);
      end
    end

    if (flops == 0 || !assertion_sampled) begin
      failures++;
      $display("RESET flops not watched: %0d flop cells found FAIL", flops);
    end else if (unknown_unlisted == 0) begin
      $display("RESET flops at the assertion: %0d of %0d unknown, all without a reset by design PASS",
               unknown_at_assertion, flops);
    end else begin
      failures++;
      $display("RESET flops at the assertion: %0d of %0d unknown, %0d of them meant to reset at once FAIL",
               unknown_at_assertion, flops, unknown_unlisted);
    end
    if (flops > 0 && unknown_after == 0) begin
      $display("RESET flops after the resets: 0 of %0d unknown PASS", flops);
    end else begin
      failures++;
      $display("RESET flops after the resets: %0d of %0d unknown FAIL", unknown_after, flops);
    end
    if (used_flops > 0) $display("RESET used spare flops judged as their registers: %0d", used_flops);
    if (spare_unknown == 0) begin
      $display("RESET spare flops: %0d set aside, all known at the assertion and after the resets PASS", spare_flops);
    end else begin
      failures++;
      $display("RESET spare flops: %0d set aside, %0d samples unknown FAIL", spare_flops, spare_unknown);
    end

    if (failures != 0) $error("%0d reset checks failed", failures);
    $finish;
  end

endmodule

// One per flop cell of the kit, bound in below.
module reset_flop_watch (input wire Q);
  initial reset_x_tb.flop_seen($sformatf("%m"));
  always @(reset_x_tb.at_assertion) reset_x_tb.flop_at_assertion($sformatf("%m"), Q);
  always @(reset_x_tb.after_watch) reset_x_tb.flop_after_watch($sformatf("%m"), Q);
endmodule

bind sg13g2_dfrbp_1 reset_flop_watch u_reset_watch (.Q(Q));
bind sg13g2_dfrbp_2 reset_flop_watch u_reset_watch (.Q(Q));
bind sg13g2_dfrbpq_1 reset_flop_watch u_reset_watch (.Q(Q));
bind sg13g2_dfrbpq_2 reset_flop_watch u_reset_watch (.Q(Q));
bind sg13g2_sdfrbp_1 reset_flop_watch u_reset_watch (.Q(Q));
bind sg13g2_sdfrbp_2 reset_flop_watch u_reset_watch (.Q(Q));
bind sg13g2_sdfrbpq_1 reset_flop_watch u_reset_watch (.Q(Q));
bind sg13g2_sdfrbpq_2 reset_flop_watch u_reset_watch (.Q(Q));
bind sg13g2_sdfbbp_1 reset_flop_watch u_reset_watch (.Q(Q));
