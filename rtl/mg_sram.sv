// One chroma line slot: a 512x64 SRAM macro with its clock gate and read capture register.
module mg_sram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        read,            // functional read at the coming edge
  input  logic        write,           // functional write at the coming edge
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  input  logic        capture,         // load read_data from the macro at the coming edge
  input  logic        bist_active,
  input  logic        bist_hold,       // enables low around a change of bist_active
  input  logic        bist_select,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_data_in,
  input  logic [63:0] bist_mask,
  output logic [63:0] read_data
);

  logic        access;
  logic        macro_clk;
  logic        capture_clk;
  logic        memory_enable;
  logic        bist_memory_enable;
  logic [63:0] macro_out;

  // MACRO CLOCK
  // In BIST mode every macro's clock runs, and only the memory enable
  // follows bist_select. The select comes from a north pin in the same
  // cycle, and the gate samples its enable a gate delay before the macro
  // sees the clock, so it had no time left for the trip to the south slots.
  assign access = read | write;

  mg_clock_gate u_gate_macro (
    .clk(clk),
    .enable(access | bist_active),
    .test_enable(scan_en),
    .gated_clk(macro_clk)
  );

  // MACRO
  // Both enables stay low in scan mode, so shifting never touches the array.
  assign memory_enable = access & ~bist_hold & ~scan_mode;
  assign bist_memory_enable = bist_select & ~bist_hold & ~scan_mode;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK(macro_clk),
    .A_MEN(memory_enable),
    .A_WEN(write),
    .A_REN(read & ~write),
    .A_ADDR(address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(macro_out),
    .A_BM({64{1'b1}}),
    .A_BIST_CLK(macro_clk),
    .A_BIST_EN(bist_active),
    .A_BIST_MEN(bist_memory_enable),
    .A_BIST_WEN(bist_write),
    .A_BIST_REN(bist_read & ~bist_write),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN(bist_data_in),
    .A_BIST_BM(bist_mask)
  );

  // CAPTURE REGISTER
  // The macro output goes straight to the D pins: its clock-to-output leaves
  // no room for a mux in front of them.
  mg_clock_gate u_gate_capture (
    .clk(clk),
    .enable(capture),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= macro_out;
    end
  end

endmodule
