// Output clip to the legal codes and the 4:2:2 output register.
module mg_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        in_valid,
  input  logic        in_first,
  // The output stream carries no last flag.
  // verilator lint_off UNUSEDSIGNAL
  input  logic        in_last,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        in_fstart,
  input  logic        in_field,
  input  logic [11:0] in_y,
  input  logic [11:0] in_c,
  output logic        vout_valid,
  output logic [19:0] vout_data,
  output logic        vout_line_start,
  output logic        vout_field_start,
  output logic        vout_field,
  output logic        clip_luma,
  output logic        clip_chroma,
  output logic        busy
);

  // CLIP
  logic signed [11:0] y;
  logic signed [12:0] c_offset;
  logic [9:0]         y_code;
  logic [9:0]         c_code;

  assign y = in_y;
  assign c_offset = $signed(in_c) + 13'sd512;

  always_comb begin
    if (y < 12'sd4) begin
      y_code = 10'd4;
    end else if (y > 12'sd1019) begin
      y_code = 10'd1019;
    end else begin
      y_code = y[9:0];
    end
  end

  always_comb begin
    if (c_offset < 13'sd4) begin
      c_code = 10'd4;
    end else if (c_offset > 13'sd1019) begin
      c_code = 10'd1019;
    end else begin
      c_code = c_offset[9:0];
    end
  end

  // CLIPPED SAMPLES
  assign clip_luma = advance && in_valid && (y < 12'sd4 || y > 12'sd1019);
  assign clip_chroma = advance && in_valid && (c_offset < 13'sd4 || c_offset > 13'sd1019);

  // OUTPUT REGISTER
  logic output_clk;

  mg_clock_gate u_gate_output (.clk(clk), .enable(advance & in_valid), .test_enable(scan_en), .gated_clk(output_clk));

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      vout_data <= '0;
      vout_line_start <= 1'b0;
      vout_field_start <= 1'b0;
      vout_field <= 1'b0;
    end else begin
      vout_data <= {y_code, c_code};
      vout_line_start <= in_first;
      vout_field_start <= in_fstart;
      vout_field <= in_field;
    end
  end

  // The valid bit runs outside the advance: it is high for the one cycle after a pixel
  // enters, so a frozen pipeline never shows the same pixel twice.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vout_valid <= 1'b0;
    end else begin
      vout_valid <= advance & in_valid;
    end
  end

  assign busy = vout_valid;

endmodule
