// Probes bound into every clock gate and SRAM cell of the design, for the testbench's power checks.
module mg_gate_probe (
  input wire GCLK,
  input wire CLK,
  input wire GATE,
  input wire SCE
);

  int index = -1;

  initial index = mg_tb_pkg::probe_gate($sformatf("%m"));

  always @(GATE or SCE or index) if (index >= 0) mg_tb_pkg::gate_seen(index, GATE | SCE);

  always @(posedge GCLK) if (index >= 0) mg_tb_pkg::gate_clocked(index);

endmodule

module mg_macro_probe (
  input wire        A_MEN,
  input wire        A_WEN,
  input wire        A_REN,
  input wire [8:0]  A_ADDR,
  input wire [63:0] A_DIN,
  input wire        A_BIST_EN,
  input wire        A_BIST_MEN
);

  int index = -1;

  initial index = mg_tb_pkg::probe_macro($sformatf("%m"));

  always @(A_MEN or A_WEN or A_REN or A_ADDR or A_DIN or A_BIST_EN or A_BIST_MEN or index)
    if (index >= 0) mg_tb_pkg::macro_seen(index, {A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BIST_EN, A_BIST_MEN});

endmodule

bind sg13g2_slgcp_1 mg_gate_probe u_probe (.*);
bind RM_IHPSG13_1P_512x64_c2_bm_bist mg_macro_probe u_probe (.*);
