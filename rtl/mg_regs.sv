// AHB-Lite register bank with the staged coefficient set and the fabric side of the handshakes.
module mg_regs #(
  parameter int DECIM_TAPS = 15
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               ahb_hsel,
  input  logic [11:0]        ahb_haddr,
  // Only NONSEQ and SEQ matter, and no register holds more than 14 data bits.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]         ahb_htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic               ahb_hwrite,
  input  logic [2:0]         ahb_hsize,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]        ahb_hwdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic               ahb_hready,
  output logic               ahb_hreadyout,
  output logic [31:0]        ahb_hrdata,
  output logic               ahb_hresp,
  output mg_pkg::coeff_set_t staged,
  output logic               commit_req,
  input  logic               commit_ack,
  input  logic               rst_pix_n,
  input  logic [23:0]        snap_knee,
  input  logic [23:0]        snap_recheck,
  input  logic [15:0]        snap_fields,
  input  logic [23:0]        snap_clip,
  input  logic               count_req,
  output logic               count_ack,
  input  logic               status_gap,
  input  logic               status_dropped,
  input  logic               status_line_error,
  input  logic               status_field_active,
  output logic               status_clear
);

  localparam mg_pkg::coeff_set_t RESET_SET = mg_pkg::coeff_reset(DECIM_TAPS);
  localparam logic [31:0] ID_VALUE = 32'h4D474C03;
  localparam int DECIM_USED = (DECIM_TAPS - 1) / 2 + 1;

  // WORD ADDRESSES
  localparam int WORD_ID            = 0;
  localparam int WORD_CONTROL       = 1;
  localparam int WORD_STATUS        = 2;
  localparam int WORD_PARAMS        = 3;
  localparam int WORD_WIDTH         = 4;
  localparam int WORD_LINES         = 5;
  localparam int WORD_LUMA_GAIN     = 6;
  localparam int WORD_LUMA_OFFSET   = 7;
  localparam int WORD_CHROMA_M00    = 8;
  localparam int WORD_CHROMA_M01    = 9;
  localparam int WORD_CHROMA_M10    = 10;
  localparam int WORD_CHROMA_M11    = 11;
  localparam int WORD_K_R_CR        = 12;
  localparam int WORD_K_G_CB        = 13;
  localparam int WORD_K_G_CR        = 14;
  localparam int WORD_K_B_CB        = 15;
  localparam int WORD_GAMUT_LOW     = 16;
  localparam int WORD_GAMUT_HIGH    = 17;
  localparam int WORD_KNEE_START    = 18;
  localparam int WORD_KNEE_SPAN     = 19;
  localparam int WORD_KNEE_CURVE    = 20;
  localparam int WORD_K_Y_R         = 21;
  localparam int WORD_K_Y_G         = 22;
  localparam int WORD_K_Y_B         = 23;
  localparam int WORD_K_CB          = 24;
  localparam int WORD_K_CR          = 25;
  localparam int WORD_LEGALIZE      = 26;
  localparam int WORD_VINTERP       = 32;
  localparam int WORD_DECIM_H       = 48;
  localparam int WORD_KNEE_COUNT    = 64;
  localparam int WORD_RECHECK_COUNT = 65;
  localparam int WORD_FIELD_COUNT   = 66;
  localparam int WORD_CLIP_COUNT    = 67;

  localparam int STAGED_FIRST = WORD_WIDTH;
  localparam int STAGED_LAST  = WORD_DECIM_H + 11;

  // STAGED FIELD FORMATS
  // Each staged register keeps only its listed bits, right-aligned.
  function automatic int field_bits(input int word);
    int bits;
    case (word)
      WORD_WIDTH, WORD_LINES, WORD_GAMUT_LOW, WORD_GAMUT_HIGH: bits = 10;
      WORD_LEGALIZE: bits = 2;
      WORD_LUMA_OFFSET: bits = 11;
      WORD_KNEE_START, WORD_KNEE_SPAN: bits = 13;
      WORD_LUMA_GAIN, WORD_KNEE_CURVE: bits = 14;
      default: bits = 0;
    endcase
    if (word >= WORD_CHROMA_M00 && word <= WORD_K_B_CB) begin
      bits = 14;
    end
    if (word >= WORD_K_Y_R && word <= WORD_K_CR) begin
      bits = 14;
    end
    if (word >= WORD_VINTERP && word < WORD_VINTERP + 16) begin
      bits = 14;
    end
    if (word >= WORD_DECIM_H && word < WORD_DECIM_H + DECIM_USED) begin
      bits = 14;
    end
    return bits;
  endfunction

  function automatic int field_low(input int word);
    int low;
    case (word)
      WORD_WIDTH: low = 2;
      WORD_LINES: low = 1;
      default: low = 0;
    endcase
    return low;
  endfunction

  function automatic bit field_signed(input int word);
    bit is_signed;
    case (word)
      WORD_WIDTH, WORD_LINES, WORD_GAMUT_LOW, WORD_GAMUT_HIGH, WORD_KNEE_START, WORD_KNEE_SPAN, WORD_LEGALIZE: is_signed = 1'b0;
      default: is_signed = 1'b1;
    endcase
    return is_signed;
  endfunction

  function automatic logic [13:0] field_reset(input int word);
    logic [13:0] value;
    case (word)
      WORD_WIDTH: value = 14'(RESET_SET.width[11:2]);
      WORD_LINES: value = 14'(RESET_SET.lines[10:1]);
      WORD_LUMA_GAIN: value = RESET_SET.luma_gain;
      WORD_LUMA_OFFSET: value = 14'(RESET_SET.luma_offset);
      WORD_CHROMA_M00: value = RESET_SET.chroma_m00;
      WORD_CHROMA_M01: value = RESET_SET.chroma_m01;
      WORD_CHROMA_M10: value = RESET_SET.chroma_m10;
      WORD_CHROMA_M11: value = RESET_SET.chroma_m11;
      WORD_K_R_CR: value = RESET_SET.k_r_cr;
      WORD_K_G_CB: value = RESET_SET.k_g_cb;
      WORD_K_G_CR: value = RESET_SET.k_g_cr;
      WORD_K_B_CB: value = RESET_SET.k_b_cb;
      WORD_GAMUT_LOW: value = 14'(RESET_SET.gamut_low);
      WORD_GAMUT_HIGH: value = 14'(RESET_SET.gamut_high);
      WORD_KNEE_START: value = 14'(RESET_SET.knee_start);
      WORD_KNEE_SPAN: value = 14'(RESET_SET.knee_span);
      WORD_KNEE_CURVE: value = RESET_SET.knee_curve;
      WORD_K_Y_R: value = RESET_SET.k_y_r;
      WORD_K_Y_G: value = RESET_SET.k_y_g;
      WORD_K_Y_B: value = RESET_SET.k_y_b;
      WORD_K_CB: value = RESET_SET.k_cb;
      WORD_K_CR: value = RESET_SET.k_cr;
      default: value = 14'd0;
    endcase
    if (word >= WORD_VINTERP && word < WORD_VINTERP + 16) begin
      value = RESET_SET.vinterp[(word - WORD_VINTERP) / 4][(word - WORD_VINTERP) % 4];
    end
    if (word >= WORD_DECIM_H && word < WORD_DECIM_H + 12) begin
      value = RESET_SET.decim_h[word - WORD_DECIM_H];
    end
    return value;
  endfunction

  // CROSSINGS
  logic pix_running;
  logic pix_in_reset;
  logic commit_ack_sync;
  logic count_req_sync;
  logic [3:0] status_sync;

  // Not reset by the fabric reset, so PIX_RESET is right in the first cycle after it.
  mg_sync u_sync_pix_reset (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (rst_pix_n),
    .q    (pix_running)
  );

  assign pix_in_reset = !pix_running;

  mg_sync u_sync_commit_ack (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (commit_ack),
    .q    (commit_ack_sync)
  );

  mg_sync u_sync_count_req (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (count_req),
    .q    (count_req_sync)
  );

  mg_sync #(
    .WIDTH(4)
  ) u_sync_status (
    .clk  (clk),
    .rst_n(rst_n),
    .d    ({status_field_active, status_line_error, status_dropped, status_gap}),
    .q    (status_sync)
  );

  // DELAYED CLEAR
  // The staged set is held data for the pixel side, so the fabric reset
  // clears it four cycles after it is asserted, once the pixel side has seen
  // the request fall. The clear ends in the first cycle after the release.
  logic       resetting;
  logic [2:0] reset_age;
  logic       staged_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resetting <= 1'b1;
    end else begin
      resetting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    reset_age <= {reset_age[1:0], resetting};
  end

  assign staged_clear = reset_age[2] && resetting;

  // ADDRESS PHASE
  logic       address_taken;
  logic [9:0] address_word;
  logic       bad_form;
  logic       staged_target;
  logic       control_target;
  logic       refused;
  logic       error_start;

  assign address_taken = ahb_hsel && ahb_hready && ahb_htrans[1] && ahb_hreadyout;
  assign address_word = ahb_haddr[11:2];
  assign bad_form = ahb_hsize != 3'd2 || ahb_haddr[1:0] != 2'b00;

  always_comb begin
    staged_target = 1'b0;
    for (int word = STAGED_FIRST; word <= STAGED_LAST; word++) begin
      if (field_bits(word) > 0 && address_word == 10'(word)) begin
        staged_target = 1'b1;
      end
    end
  end

  assign control_target = address_word == 10'(WORD_CONTROL);

  // DATA PHASE
  logic       address_clk;
  logic       write_phase;
  logic       read_phase;
  logic [9:0] data_word;

  // Gates in front of registers with an asynchronous reset also open in
  // reset, so the reset takes even where a simulation saw no edge of it.
  logic in_reset;

  assign in_reset = !rst_n;

  mg_clock_gate u_gate_address (
    .clk        (clk),
    .enable     (address_taken || in_reset),
    .test_enable(scan_en),
    .gated_clk  (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_word <= 10'd0;
    end else begin
      data_word <= address_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_phase <= 1'b0;
      read_phase <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      write_phase <= address_taken && ahb_hwrite && !error_start;
      read_phase <= address_taken && !ahb_hwrite && !error_start;
      if (error_start) begin
        ahb_hreadyout <= 1'b0;
        ahb_hresp <= 1'b1;
      end else if (!ahb_hreadyout) begin
        ahb_hreadyout <= 1'b1;
        ahb_hresp <= 1'b1;
      end else begin
        ahb_hreadyout <= 1'b1;
        ahb_hresp <= 1'b0;
      end
    end
  end

  // COMMIT HANDSHAKE
  // A write to CONTROL is refused in its address phase, before its data is
  // seen, so the refusal covers every write to CONTROL while it holds. The
  // lock looks at the state after this edge, so a staged write right behind
  // a commit write is refused too.
  logic control_write;
  logic commit_start;
  logic commit_wait;
  logic commit_req_next;
  logic commit_wait_next;
  logic commit_pending;
  logic commit_pending_next;

  assign control_write = write_phase && data_word == 10'(WORD_CONTROL);
  assign commit_start = control_write && ahb_hwdata[0];
  assign commit_pending = commit_req || commit_wait;

  always_comb begin
    commit_req_next = commit_req;
    commit_wait_next = commit_wait;
    if (pix_in_reset) begin
      commit_req_next = 1'b0;
      commit_wait_next = 1'b0;
    end else if (commit_start) begin
      commit_req_next = 1'b1;
    end else if (commit_req && commit_ack_sync) begin
      commit_req_next = 1'b0;
      commit_wait_next = 1'b1;
    end else if (commit_wait && !commit_ack_sync) begin
      commit_wait_next = 1'b0;
    end
  end

  assign commit_pending_next = commit_req_next || commit_wait_next;
  assign refused = ahb_hwrite && ((staged_target && commit_pending_next)
      || (control_target && (commit_pending_next || pix_in_reset)));
  assign error_start = address_taken && (bad_form || refused);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_req <= 1'b0;
      commit_wait <= 1'b0;
    end else begin
      commit_req <= commit_req_next;
      commit_wait <= commit_wait_next;
    end
  end

  // STATUS CLEAR TOGGLE
  // The fabric reset leaves the toggle alone, so that a clear answered OKAY
  // still reaches the pixel side. The pixel reset, which clears the status
  // bits itself, returns it to 0.
  always_ff @(posedge clk) begin
    if (pix_in_reset) begin
      status_clear <= 1'b0;
    end else if (control_write && ahb_hwdata[1]) begin
      status_clear <= !status_clear;
    end
  end

  // STAGED REGISTERS
  logic [13:0] field_value [STAGED_FIRST:STAGED_LAST];
  logic [31:0] field_read [STAGED_FIRST:STAGED_LAST];

  for (genvar word = STAGED_FIRST; word <= STAGED_LAST; word++) begin : g_staged
    localparam int BITS = field_bits(word);
    localparam int LOW = field_low(word);
    localparam bit SIGNED = field_signed(word);
    localparam logic [13:0] RESET_VALUE = field_reset(word);

    if (BITS > 0) begin : g_register
      logic            word_clk;
      logic            write_strobe;
      logic [BITS-1:0] value;

      assign write_strobe = write_phase && data_word == 10'(word);

      mg_clock_gate u_gate_staged (
        .clk        (clk),
        .enable     (write_strobe || staged_clear),
        .test_enable(scan_en),
        .gated_clk  (word_clk)
      );

      always_ff @(posedge word_clk) begin
        if (staged_clear) begin
          value <= RESET_VALUE[BITS-1:0];
        end else begin
          value <= ahb_hwdata[LOW +: BITS];
        end
      end

      assign field_value[word] = 14'(value);
      if (SIGNED) begin : g_signed
        assign field_read[word] = 32'(signed'(value));
      end else begin : g_unsigned
        assign field_read[word] = 32'(value) << LOW;
      end
    end else begin : g_unused
      assign field_value[word] = 14'd0;
      assign field_read[word] = 32'd0;
    end
  end

  assign staged.width = {field_value[WORD_WIDTH][9:0], 2'b00};
  assign staged.lines = {field_value[WORD_LINES][9:0], 1'b0};
  assign staged.luma_gain = field_value[WORD_LUMA_GAIN];
  assign staged.luma_offset = field_value[WORD_LUMA_OFFSET][10:0];
  assign staged.chroma_m00 = field_value[WORD_CHROMA_M00];
  assign staged.chroma_m01 = field_value[WORD_CHROMA_M01];
  assign staged.chroma_m10 = field_value[WORD_CHROMA_M10];
  assign staged.chroma_m11 = field_value[WORD_CHROMA_M11];
  assign staged.k_r_cr = field_value[WORD_K_R_CR];
  assign staged.k_g_cb = field_value[WORD_K_G_CB];
  assign staged.k_g_cr = field_value[WORD_K_G_CR];
  assign staged.k_b_cb = field_value[WORD_K_B_CB];
  assign staged.gamut_low = field_value[WORD_GAMUT_LOW][9:0];
  assign staged.gamut_high = field_value[WORD_GAMUT_HIGH][9:0];
  assign staged.knee_start = field_value[WORD_KNEE_START][12:0];
  assign staged.knee_span = field_value[WORD_KNEE_SPAN][12:0];
  assign staged.knee_curve = field_value[WORD_KNEE_CURVE];
  assign staged.k_y_r = field_value[WORD_K_Y_R];
  assign staged.k_y_g = field_value[WORD_K_Y_G];
  assign staged.k_y_b = field_value[WORD_K_Y_B];
  assign staged.k_cb = field_value[WORD_K_CB];
  assign staged.k_cr = field_value[WORD_K_CR];
  assign staged.knee_bypass = field_value[WORD_LEGALIZE][0];
  assign staged.recheck_bypass = field_value[WORD_LEGALIZE][1];

  for (genvar phase = 0; phase < 4; phase++) begin : g_vinterp_phase
    for (genvar tap = 0; tap < 4; tap++) begin : g_vinterp_tap
      assign staged.vinterp[phase][tap] = field_value[WORD_VINTERP + 4 * phase + tap];
    end
  end

  for (genvar tap = 0; tap < 12; tap++) begin : g_decim_tap
    assign staged.decim_h[tap] = field_value[WORD_DECIM_H + tap];
  end

  // COUNTER HANDSHAKE
  // The fabric copies clear while the pixel domain is in reset, so they read
  // zero until the first field after it has been delivered.
  logic        count_capture;
  logic        counters_clk;
  logic [23:0] knee_count;
  logic [23:0] recheck_count;
  logic [15:0] field_count;
  logic [23:0] clip_count;

  assign count_capture = count_req_sync && !count_ack && !pix_in_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_ack <= 1'b0;
    end else if (pix_in_reset) begin
      count_ack <= 1'b0;
    end else if (count_capture) begin
      count_ack <= 1'b1;
    end else if (!count_req_sync) begin
      count_ack <= 1'b0;
    end
  end

  mg_clock_gate u_gate_counters (
    .clk        (clk),
    .enable     (count_capture || pix_in_reset || in_reset),
    .test_enable(scan_en),
    .gated_clk  (counters_clk)
  );

  always_ff @(posedge counters_clk or negedge rst_n) begin
    if (!rst_n) begin
      knee_count <= 24'd0;
      recheck_count <= 24'd0;
      field_count <= 16'd0;
      clip_count <= 24'd0;
    end else if (pix_in_reset) begin
      knee_count <= 24'd0;
      recheck_count <= 24'd0;
      field_count <= 16'd0;
      clip_count <= 24'd0;
    end else begin
      knee_count <= snap_knee;
      recheck_count <= snap_recheck;
      field_count <= snap_fields;
      clip_count <= snap_clip;
    end
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    for (int word = STAGED_FIRST; word <= STAGED_LAST; word++) begin
      if (data_word == 10'(word)) begin
        read_value = field_read[word];
      end
    end
    case (data_word)
      10'(WORD_ID):            read_value = ID_VALUE;
      10'(WORD_CONTROL):       read_value = {31'd0, commit_pending};
      10'(WORD_STATUS):        read_value = {26'd0, status_sync, pix_in_reset, commit_pending};
      10'(WORD_PARAMS):        read_value = 32'(DECIM_TAPS);
      10'(WORD_KNEE_COUNT):    read_value = {8'd0, knee_count};
      10'(WORD_RECHECK_COUNT): read_value = {8'd0, recheck_count};
      10'(WORD_FIELD_COUNT):   read_value = {16'd0, field_count};
      10'(WORD_CLIP_COUNT):    read_value = {8'd0, clip_count};
      default:                 ;
    endcase
  end

  assign ahb_hrdata = read_phase ? read_value : 32'd0;

endmodule
