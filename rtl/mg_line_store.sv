// Chroma line store: five SRAM line slots, their window rules, the tap reads and the BIST path.
module mg_line_store #(
  parameter int DECIM_TAPS = 15
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            scan_mode,

  input  logic            vin_c_valid,
  output logic            vin_c_ready,
  input  logic [19:0]     vin_c_data,
  input  logic            vin_c_line_start,
  input  logic            vin_c_field_start,
  input  logic            vin_c_field,

  input  logic            bist_en,
  input  logic [4:0]      bist_select,
  input  logic            bist_write,
  input  logic            bist_read,
  input  logic [8:0]      bist_addr,
  input  logic [63:0]     bist_data_in,
  input  logic [63:0]     bist_mask,
  output logic [63:0]     bist_data_out,
  output logic            bist_active,

  input  logic [11:0]     width,
  input  logic [10:0]     lines,
  input  logic            advance,
  input  logic            s0_valid,
  input  logic            s0_first,
  input  logic            s0_last,
  input  logic            s0_fstart,
  input  logic            s0_field,
  input  logic [9:0]      s0_y,
  input  logic [10:0]     s0_line,
  output logic            luma_line_ok,
  output logic            busy,

  output logic            next_valid,     // stage 3 valid, one advance ahead of out_valid
  output logic            out_valid,
  output logic            out_first,
  output logic            out_last,
  output logic            out_fstart,
  output logic            out_field,
  output logic            out_odd,
  output logic [9:0]      out_y,
  output logic [1:0]      out_phase,
  output logic [3:0][9:0] out_taps        // component of the pixel's pair, code - 512
);

  localparam int SLOTS = 5;

  // Slot of chroma line 'offset' of a field whose line 0 is in slot 'base'.
  // 16 is 1 modulo 5, so the nibbles of the offset can simply be added.
  function automatic logic [2:0] slot_after(input logic [2:0] base, input logic [9:0] offset);
    logic [5:0] sum;
    sum = {2'b00, offset[3:0]} + {2'b00, offset[7:4]} + {4'b0000, offset[9:8]} + {3'b000, base};
    return 3'(sum % 6'd5);
  endfunction

  // BIST MODE AND ENABLE GUARD
  logic bist_active_q;
  logic bist_settle_q;
  logic bist_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_active_q <= 1'b0;
      bist_settle_q <= 1'b0;
    end else begin
      bist_active_q <= bist_en;
      bist_settle_q <= bist_active_q;
    end
  end

  // The macros accept no access in the cycle before and the cycle after a
  // change of A_BIST_EN.
  assign bist_hold = (bist_en ^ bist_active_q) | (bist_active_q ^ bist_settle_q);
  assign bist_active = bist_active_q;

  // DECLARATIONS
  logic                  read_clk;
  logic                  write_clk;
  logic                  stage1_clk;
  logic                  stage2_clk;
  logic                  stage3_clk;
  logic                  out_clk;
  logic                  tap_base_clk;
  logic                  tap_line_clk;
  logic                  tap_slot_clk;
  logic                  input_clk;
  logic                  pack_clk;

  logic                  stage1_valid_q;
  logic [10:0]           stage1_index_q;
  logic [9:0]            stage1_y_q;
  logic                  stage1_first_q;
  logic                  stage1_last_q;
  logic                  stage1_fstart_q;
  logic                  stage1_field_q;
  logic                  stage2_valid_q;
  logic [1:0]            stage2_index_q;
  logic [9:0]            stage2_y_q;
  logic                  stage2_first_q;
  logic                  stage2_last_q;
  logic                  stage2_fstart_q;
  logic                  stage2_field_q;
  logic                  stage3_valid_q;
  logic [1:0]            stage3_index_q;
  logic [9:0]            stage3_y_q;
  logic                  stage3_first_q;
  logic                  stage3_last_q;
  logic                  stage3_fstart_q;
  logic                  stage3_field_q;

  logic [1:0]            luma_field_q;        // luma fields started, modulo 4
  logic                  luma_parity_q;       // field identity of the luma field
  logic [2:0]            luma_slot0_q;        // slot of chroma line 0 of the luma field
  logic [10:0]           lines_done_q;
  logic                  field_done_q;
  logic [10:0]           need_line_q;         // chroma line the next luma line needs last
  logic                  next_new_field_q;

  logic [10:0]           tap_base_q;          // floor(n/2) + (n mod 2) of the line in stage 1
  logic [1:0]            phase1_q;
  logic [3:0][9:0]       tap_line_q;
  logic [3:0][4:0]       tap_slot_q;          // one-hot slot of each tap line
  logic [1:0]            phase3_q;

  logic [SLOTS-1:0][63:0] slot_data;
  logic [4:0]            bist_read_q;
  logic [2:0]            channel_load_q;
  logic [1:0]            channel_upper_q;
  logic                  north_load_q;
  logic [1:0]            north_select_q;
  logic [63:0]           channel_a_q;
  logic [63:0]           channel_b_q;
  logic [63:0]           channel_c_q;
  logic                  channel_a_clk;
  logic                  channel_b_clk;
  logic                  channel_c_clk;
  logic                  north_clk;

  logic                  input_full_q;
  logic                  input_line_q;
  logic                  input_field_q;
  logic [19:0]           input_data_q;
  logic                  pending_q;           // pack_data_q holds an even pair not yet written
  logic [19:0]           pack_data_q;
  logic                  chroma_started_q;
  logic [1:0]            chroma_field_q;      // chroma fields started, modulo 4
  logic [10:0]           chroma_line_q;
  logic [2:0]            chroma_slot_q;
  logic [2:0]            chroma_slot0_q;
  logic [9:0]            chroma_words_q;

  logic                  free_line;
  logic                  free_field;
  logic                  free_input;
  logic                  store;
  logic                  drain;
  logic                  input_held;

  // COARSE GATES
  // The read side runs while a pixel is in stage 0 to 4, and through BIST.
  // The write side runs only when a pair arrives or the input register can
  // move, so a line-start pair waiting for its slot costs no clock.
  logic read_enable;
  logic write_enable;

  assign read_enable = s0_valid | busy | bist_active_q | (|bist_read_q) | (|channel_load_q) | north_load_q;
  assign write_enable = store | (input_full_q & ~input_held);

  mg_clock_gate u_gate_read (
    .clk(clk),
    .enable(read_enable),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  mg_clock_gate u_gate_write (
    .clk(clk),
    .enable(write_enable),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  // LUMA SIDE
  logic field_begin;
  logic line_begin;
  logic line_done;

  assign field_begin = advance & s0_valid & s0_fstart;
  assign line_begin = advance & s0_valid & s0_first;
  assign line_done = advance & stage2_valid_q & stage2_last_q;

  // A luma line is done for the window rules once its last pixel enters
  // stage 3, after the last read of the line has been captured.
  logic luma_line_clk;
  logic need_clk;

  mg_clock_gate u_gate_luma_line (
    .clk(read_clk),
    .enable(field_begin | line_done),
    .test_enable(scan_en),
    .gated_clk(luma_line_clk)
  );

  always_ff @(posedge luma_line_clk or negedge rst_n) begin
    if (!rst_n) begin
      luma_field_q <= 2'd0;
      luma_parity_q <= 1'b0;
      luma_slot0_q <= 3'd0;
      lines_done_q <= 11'd0;
      field_done_q <= 1'b1;
    end else if (field_begin) begin
      luma_field_q <= luma_field_q + 2'd1;
      luma_parity_q <= s0_field;
      luma_slot0_q <= chroma_slot0_q;
      lines_done_q <= 11'd0;
      field_done_q <= 1'b0;
    end else begin
      lines_done_q <= lines_done_q + 11'd1;
      if ({1'b0, lines_done_q} + 12'd1 >= {1'b0, lines}) begin
        field_done_q <= 1'b1;
      end
    end
  end

  // The needs of the next luma line are decided when a line starts. Holding
  // them keeps them stable when a commit between fields changes the line
  // count. Line n + 1 needs chroma line floor(n/2) + 2 of the field, or
  // line 1 of the next field after the last line.
  mg_clock_gate u_gate_need (
    .clk(read_clk),
    .enable(line_begin),
    .test_enable(scan_en),
    .gated_clk(need_clk)
  );

  always_ff @(posedge need_clk or negedge rst_n) begin
    if (!rst_n) begin
      need_line_q <= 11'd1;
      next_new_field_q <= 1'b1;
    end else if ({1'b0, s0_line} + 12'd1 >= {1'b0, lines}) begin
      need_line_q <= 11'd1;
      next_new_field_q <= 1'b1;
    end else begin
      need_line_q <= {1'b0, s0_line[10:1]} + 11'd2;
      next_new_field_q <= 1'b0;
    end
  end

  // STAGE 1: READ REQUEST
  // One word of every slot is read per four pixels, at pixel 4w of the line.
  logic [10:0] pixel_index;

  assign pixel_index = s0_first ? 11'd0 : stage1_index_q + 11'd1;

  mg_clock_gate u_gate_stage1 (
    .clk(read_clk),
    .enable(advance & s0_valid),
    .test_enable(scan_en),
    .gated_clk(stage1_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid_q <= 1'b0;
    end else if (advance) begin
      stage1_valid_q <= s0_valid;
    end
  end

  always_ff @(posedge stage1_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_index_q <= '0;
      stage1_y_q <= '0;
      stage1_first_q <= 1'b0;
      stage1_last_q <= 1'b0;
      stage1_fstart_q <= 1'b0;
      stage1_field_q <= 1'b0;
    end else begin
      stage1_index_q <= pixel_index;
      stage1_y_q <= s0_y;
      stage1_first_q <= s0_first;
      stage1_last_q <= s0_last;
      stage1_fstart_q <= s0_fstart;
      stage1_field_q <= s0_field;
    end
  end

  // TAP LINES
  // Luma line n reads chroma lines floor(n/2) - 2 + (n mod 2) + k, clamped
  // to the field. The sum is taken as the line enters stage 1 and the clamp
  // as it enters stage 2.
  logic [9:0]      last_chroma_line;
  logic [3:0][9:0] tap_line;

  assign last_chroma_line = lines[10:1] - 10'd1;

  mg_clock_gate u_gate_tap_base (
    .clk(read_clk),
    .enable(line_begin),
    .test_enable(scan_en),
    .gated_clk(tap_base_clk)
  );

  always_ff @(posedge tap_base_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_base_q <= '0;
      phase1_q <= 2'd0;
    end else begin
      tap_base_q <= {1'b0, s0_line[10:1]} + {10'd0, s0_line[0]};
      phase1_q <= {(s0_fstart ? s0_field : luma_parity_q), s0_line[0]};
    end
  end

  always_comb begin
    for (int tap = 0; tap < 4; tap++) begin
      if (tap_base_q + 11'(tap) < 11'd2) begin
        tap_line[tap] = 10'd0;
      end else if (tap_base_q + 11'(tap) - 11'd2 > {1'b0, last_chroma_line}) begin
        tap_line[tap] = last_chroma_line;
      end else begin
        tap_line[tap] = 10'(tap_base_q + 11'(tap) - 11'd2);
      end
    end
  end

  mg_clock_gate u_gate_tap_line (
    .clk(read_clk),
    .enable(advance & stage1_valid_q & stage1_first_q),
    .test_enable(scan_en),
    .gated_clk(tap_line_clk)
  );

  always_ff @(posedge tap_line_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_line_q <= '0;
    end else begin
      tap_line_q <= tap_line;
    end
  end

  // STAGE 2: SRAM ACCESS
  mg_clock_gate u_gate_stage2 (
    .clk(read_clk),
    .enable(advance & stage1_valid_q),
    .test_enable(scan_en),
    .gated_clk(stage2_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid_q <= 1'b0;
    end else if (advance) begin
      stage2_valid_q <= stage1_valid_q;
    end
  end

  always_ff @(posedge stage2_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_index_q <= '0;
      stage2_y_q <= '0;
      stage2_first_q <= 1'b0;
      stage2_last_q <= 1'b0;
      stage2_fstart_q <= 1'b0;
      stage2_field_q <= 1'b0;
    end else begin
      stage2_index_q <= stage1_index_q[1:0];
      stage2_y_q <= stage1_y_q;
      stage2_first_q <= stage1_first_q;
      stage2_last_q <= stage1_last_q;
      stage2_fstart_q <= stage1_fstart_q;
      stage2_field_q <= stage1_field_q;
    end
  end

  // STAGE 3: CAPTURE
  mg_clock_gate u_gate_stage3 (
    .clk(read_clk),
    .enable(advance & stage2_valid_q),
    .test_enable(scan_en),
    .gated_clk(stage3_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid_q <= 1'b0;
    end else if (advance) begin
      stage3_valid_q <= stage2_valid_q;
    end
  end

  always_ff @(posedge stage3_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_index_q <= '0;
      stage3_y_q <= '0;
      stage3_first_q <= 1'b0;
      stage3_last_q <= 1'b0;
      stage3_fstart_q <= 1'b0;
      stage3_field_q <= 1'b0;
    end else begin
      stage3_index_q <= stage2_index_q;
      stage3_y_q <= stage2_y_q;
      stage3_first_q <= stage2_first_q;
      stage3_last_q <= stage2_last_q;
      stage3_fstart_q <= stage2_fstart_q;
      stage3_field_q <= stage2_field_q;
    end
  end

  // TAP SLOTS
  // Loaded as the first pixel of a line enters stage 3, so the last pixels
  // of the line before still select with their own slots.
  mg_clock_gate u_gate_tap_slot (
    .clk(read_clk),
    .enable(advance & stage2_valid_q & stage2_first_q),
    .test_enable(scan_en),
    .gated_clk(tap_slot_clk)
  );

  always_ff @(posedge tap_slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_slot_q <= '0;
      phase3_q <= 2'd0;
    end else begin
      for (int tap = 0; tap < 4; tap++) begin
        tap_slot_q[tap] <= 5'b00001 << slot_after(luma_slot0_q, tap_line_q[tap]);
      end
      phase3_q <= phase1_q;
    end
  end

  // SRAM SLOTS
  // Every slot not written in the cycle is read at the shared address, and
  // the taps choose among the captured words afterwards.
  logic        write_now;
  logic [63:0] write_word;
  logic        read_request;
  logic        capture_request;

  assign read_request = advance & stage1_valid_q & (stage1_index_q[1:0] == 2'd0);
  assign capture_request = advance & stage2_valid_q & (stage2_index_q == 2'd0);

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic write_here;

    assign write_here = write_now & (chroma_slot_q == 3'(slot));

    mg_sram u_sram (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .scan_mode(scan_mode),
      .read(read_request & ~write_here),
      .write(write_here),
      .address(write_here ? chroma_words_q[8:0] : stage1_index_q[10:2]),
      .write_data(write_word),
      .capture(capture_request | bist_read_q[slot]),
      .bist_active(bist_active_q),
      .bist_hold(bist_hold),
      .bist_select(bist_select[slot]),
      .bist_write(bist_write),
      .bist_read(bist_read),
      .bist_addr(bist_addr),
      .bist_data_in(bist_data_in),
      .bist_mask(bist_mask),
      .read_data(slot_data[slot])
    );
  end

  // STAGE 4: TAP SELECTION
  // Pixel x takes component x mod 2 of pair x/2, which sits at bit
  // 10 * (x mod 4) of the captured word.
  logic [3:0][9:0] tap_code;

  always_comb begin
    for (int tap = 0; tap < 4; tap++) begin
      tap_code[tap] = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (tap_slot_q[tap][slot]) begin
          tap_code[tap] = tap_code[tap] | slot_data[slot][10 * stage3_index_q +: 10];
        end
      end
    end
  end

  mg_clock_gate u_gate_out (
    .clk(read_clk),
    .enable(advance & stage3_valid_q),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= stage3_valid_q;
    end
  end

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_fstart <= 1'b0;
      out_field <= 1'b0;
      out_odd <= 1'b0;
      out_y <= '0;
      out_phase <= 2'd0;
      out_taps <= '0;
    end else begin
      out_first <= stage3_first_q;
      out_last <= stage3_last_q;
      out_fstart <= stage3_fstart_q;
      out_field <= stage3_field_q;
      out_odd <= stage3_index_q[0];
      out_y <= stage3_y_q;
      out_phase <= phase3_q;
      for (int tap = 0; tap < 4; tap++) begin
        out_taps[tap] <= {~tap_code[tap][9], tap_code[tap][8:0]};
      end
    end
  end

  assign next_valid = stage3_valid_q;
  assign busy = stage1_valid_q | stage2_valid_q | stage3_valid_q | out_valid;

  // BIST READ-BACK
  // Capture at the macro, then a register in the channel, then one at the
  // north end: the data leaves three edges after the edge that sampled
  // bist_read.
  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_read_q <= '0;
      channel_load_q <= '0;
      channel_upper_q <= '0;
      north_load_q <= 1'b0;
      north_select_q <= 2'd0;
    end else begin
      bist_read_q <= bist_select & {5{bist_active_q & ~bist_hold & bist_read & ~bist_write}};
      channel_load_q <= {bist_read_q[4], |bist_read_q[3:2], |bist_read_q[1:0]};
      channel_upper_q <= {bist_read_q[3], bist_read_q[1]};
      north_load_q <= |channel_load_q;
      north_select_q <= {channel_load_q[2], channel_load_q[1]};
    end
  end

  mg_clock_gate u_gate_channel_a (
    .clk(read_clk),
    .enable(channel_load_q[0]),
    .test_enable(scan_en),
    .gated_clk(channel_a_clk)
  );

  mg_clock_gate u_gate_channel_b (
    .clk(read_clk),
    .enable(channel_load_q[1]),
    .test_enable(scan_en),
    .gated_clk(channel_b_clk)
  );

  mg_clock_gate u_gate_channel_c (
    .clk(read_clk),
    .enable(channel_load_q[2]),
    .test_enable(scan_en),
    .gated_clk(channel_c_clk)
  );

  mg_clock_gate u_gate_north (
    .clk(read_clk),
    .enable(north_load_q),
    .test_enable(scan_en),
    .gated_clk(north_clk)
  );

  always_ff @(posedge channel_a_clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_a_q <= '0;
    end else begin
      channel_a_q <= channel_upper_q[0] ? slot_data[1] : slot_data[0];
    end
  end

  always_ff @(posedge channel_b_clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_b_q <= '0;
    end else begin
      channel_b_q <= channel_upper_q[1] ? slot_data[3] : slot_data[2];
    end
  end

  always_ff @(posedge channel_c_clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_c_q <= '0;
    end else begin
      channel_c_q <= slot_data[4];
    end
  end

  always_ff @(posedge north_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_data_out <= '0;
    end else begin
      case (north_select_q)
        2'd1: bist_data_out <= channel_b_q;
        2'd2: bist_data_out <= channel_c_q;
        default: bist_data_out <= channel_a_q;
      endcase
    end
  end

  // CHROMA INPUT
  // Pairs before the first field start after reset are taken and dropped.
  logic accept;
  logic starts_field;
  logic flush;
  logic line_go;
  logic pair_even;
  logic pair_odd;
  logic pack_load;
  logic [2:0] next_slot;

  assign accept = vin_c_valid & vin_c_ready;
  assign starts_field = vin_c_field_start & vin_c_line_start;
  assign store = accept & (chroma_started_q | starts_field);

  // A line start first flushes an odd last pair of the line before, as a
  // half word, and then waits for its slot.
  assign flush = input_full_q & input_line_q & pending_q;
  assign line_go = input_full_q & input_line_q & ~pending_q & free_input;
  assign pair_even = input_full_q & ~input_line_q & ~pending_q;
  assign pair_odd = input_full_q & ~input_line_q & pending_q;
  assign drain = line_go | pair_even | pair_odd;
  assign pack_load = line_go | pair_even;
  assign input_held = input_line_q & ~pending_q & ~free_input;
  assign next_slot = (chroma_slot_q == 3'd4) ? 3'd0 : chroma_slot_q + 3'd1;

  assign write_now = flush | pair_odd;
  assign write_word = {24'd0, (input_line_q ? 20'd0 : input_data_q), pack_data_q};

  mg_clock_gate u_gate_input (
    .clk(write_clk),
    .enable(store),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  mg_clock_gate u_gate_pack (
    .clk(write_clk),
    .enable(pack_load),
    .test_enable(scan_en),
    .gated_clk(pack_clk)
  );

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_data_q <= '0;
    end else begin
      input_data_q <= vin_c_data;
    end
  end

  always_ff @(posedge pack_clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_data_q <= '0;
    end else begin
      pack_data_q <= input_data_q;
    end
  end

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_full_q <= 1'b0;
      input_line_q <= 1'b0;
      input_field_q <= 1'b0;
    end else if (store) begin
      input_full_q <= 1'b1;
      input_line_q <= vin_c_line_start;
      input_field_q <= starts_field;
    end else if (drain) begin
      input_full_q <= 1'b0;
    end
  end

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      chroma_started_q <= 1'b0;
    end else if (store & starts_field) begin
      chroma_started_q <= 1'b1;
    end
  end

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
    end else if (pack_load) begin
      pending_q <= 1'b1;
    end else if (write_now) begin
      pending_q <= 1'b0;
    end
  end

  // LINE ROTATION
  // The first line after reset goes to slot 0.
  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      chroma_field_q <= 2'd0;
      chroma_line_q <= 11'd0;
      chroma_slot_q <= 3'd4;
      chroma_slot0_q <= 3'd0;
      chroma_words_q <= 10'd0;
    end else if (line_go) begin
      chroma_slot_q <= next_slot;
      chroma_words_q <= 10'd0;
      if (input_field_q) begin
        chroma_field_q <= chroma_field_q + 2'd1;
        chroma_line_q <= 11'd0;
        chroma_slot0_q <= next_slot;
      end else begin
        chroma_line_q <= chroma_line_q + 11'd1;
      end
    end else if (write_now) begin
      chroma_words_q <= chroma_words_q + 10'd1;
    end
  end

  // WINDOW RULES
  // A new chroma line may replace the line five slots back once no luma line
  // still needs it. d is the number of luma lines done in the luma field, and
  // j the index of the new line in its own field.
  logic [1:0]  line_field_gap;
  logic [1:0]  field_field_gap;
  logic        line_early;
  logic [12:0] done_plus_one;
  logic [12:0] done_plus_three;
  logic [12:0] done_plus_five;
  logic [12:0] twice_line;
  logic        line_window;
  logic        field_window;

  assign line_field_gap = chroma_field_q - luma_field_q;
  assign field_field_gap = chroma_field_q + 2'd1 - luma_field_q;
  assign line_early = chroma_line_q <= 11'd3;
  assign done_plus_one = {2'b00, lines_done_q} + 13'd1;
  assign done_plus_three = {2'b00, lines_done_q} + 13'd3;
  assign done_plus_five = {2'b00, lines_done_q} + 13'd5;
  assign twice_line = {1'b0, chroma_line_q, 1'b0};

  // Line j = chroma_line_q + 1 of the chroma field:
  // same field, d >= 2j - 5 (free at once for j <= 4),
  // one field ahead, d >= min(N - 5 + 2j, N) for j <= 4 and never for j >= 5.
  // One field ahead only j = 1 and j = 2 can be free before the luma field
  // is complete.
  always_comb begin
    case (line_field_gap)
      2'd0: line_window = line_early | field_done_q | (done_plus_three >= twice_line);
      2'd1: line_window = line_early & (field_done_q
                                      | ((chroma_line_q == 11'd0) & (done_plus_three >= {2'b00, lines}))
                                      | ((chroma_line_q == 11'd1) & (done_plus_one >= {2'b00, lines})));
      default: line_window = 1'b0;
    endcase
  end

  // Line 0 of the next chroma field: free in the same field, and one field
  // ahead once d >= N - 5.
  always_comb begin
    case (field_field_gap)
      2'd0: field_window = 1'b1;
      2'd1: field_window = field_done_q | (done_plus_five >= {2'b00, lines});
      default: field_window = 1'b0;
    endcase
  end

  // The window is registered to shorten the path into the chroma state. A
  // window only opens while its line start waits, so the cycle of delay
  // never lets a line in early. The cycle after a line start is skipped
  // because the registered window still describes the line before.
  logic line_window_q;
  logic field_window_q;
  logic line_go_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_window_q <= 1'b0;
      field_window_q <= 1'b0;
      line_go_q <= 1'b0;
    end else begin
      line_window_q <= line_window;
      field_window_q <= field_window;
      line_go_q <= line_go;
    end
  end

  assign free_line = line_window_q & ~line_go_q;
  assign free_field = field_window_q & ~line_go_q;
  assign free_input = input_field_q ? free_field : free_line;

  // CHROMA READY
  // The ready register looks one cycle ahead: it stays high only if the input
  // register will be empty or able to move on in the next cycle. An open
  // window stays open until its line starts.
  logic input_full_next;
  logic input_line_next;
  logic pending_next;
  logic waiting_free;

  assign input_full_next = store | (input_full_q & ~drain);
  assign input_line_next = store ? vin_c_line_start : input_line_q;
  assign pending_next = pack_load | (pending_q & ~write_now);
  assign waiting_free = store ? ((starts_field ? free_field : free_line) & ~line_go) : free_input;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vin_c_ready <= 1'b0;
    end else begin
      vin_c_ready <= ~bist_en & (~input_full_next | ~input_line_next | (waiting_free & ~pending_next));
    end
  end

  // LUMA LINE OK
  // True when the chroma line that the next luma line needs last is
  // complete: min(need_line_q, N/2 - 1) of its field. It reads the width and
  // line count directly, so a commit between fields counts from the next
  // cycle on.
  logic [1:0]  need_field;
  logic [1:0]  need_gap;
  logic [10:0] chroma_lines;
  logic        line_past;
  logic        line_at;
  logic        line_full;

  assign need_field = next_new_field_q ? luma_field_q + 2'd1 : luma_field_q;
  assign need_gap = chroma_field_q - need_field;
  assign chroma_lines = {1'b0, lines[10:1]};
  assign line_past = (chroma_line_q > need_line_q) | (chroma_line_q >= chroma_lines);
  assign line_at = (need_line_q < chroma_lines) ? (chroma_line_q == need_line_q) : (chroma_line_q + 11'd1 == chroma_lines);
  assign line_full = chroma_words_q >= width[11:2];
  assign luma_line_ok = (need_gap == 2'd1) | ((need_gap == 2'd0) & (line_past | (line_at & line_full)));

endmodule
