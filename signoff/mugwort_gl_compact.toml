# Release 4.0: the compact derivative of release 3.0. Release 3.0's
# function, RTL, design file, 148.5 MHz grade and latency in an outline
# about 23% smaller, with spare cells for metal-only changes. Release 3.0
# (the full-size 148.5 MHz grade) and release 2.0 (120 MHz) are rebuilt from
# their own commits with their own configurations.
include = "signoff/mugwort_gl_compact.limits.toml"
design = "design_148.json"
patience = 4

# The layout's work folder under build/; -D flow=NAME judges another one.
[vars]
flow = "flow"

[files]
synth = "build/synth/mugwort_gl.v"
def = "build/$flow/final.def"
gds = "build/$flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mugwort_gl_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mugwort_gl_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis; the RTL ties the chain outputs low"

# PROBED BENCH
# The same runs with probes bound into every clock gate and SRAM, so that
# gates that stay open, extra SRAM enables and BIST enables without their
# select fail. The main bench reaches nothing inside the design.
[[extra_bench]]
top = "mugwort_gl_tb"
files = ["model/mg_model_pkg.sv", "tb/mg_tb_pkg.sv", "tb/mugwort_gl_tb.sv", "tb/mg_cell_probes.sv"]
plusargs = ["+test=workload +probes", "+test=idle +probes", "+test=formats +probes", "+test=gamut +probes",
            "+test=gaps +probes", "+test=chroma_timing +probes", "+test=commit +probes", "+test=reset_pix +probes",
            "+test=reset_fab +probes", "+test=reset_both +probes", "+test=bist +probes", "+test=random +seed=1 +probes"]

# COUNTER PROBES
# The same bench with checkers bound into the register bank, the flow
# control and the output stage: the four counters written in one cycle, the
# clip count against the output stage's flags, the cleared snapshot, the
# committed set at each load and the synchronizers that the pixel reset must
# not clear. A checker bound into the top level counts the edges of three
# clock gates by cell, which keep their names in the mutant check's flat
# netlist: the decimation window runs only while a pixel is on its way to
# the center, and the chroma write side stops while a line start waits for
# its slot. At 6.734 ns random seed 16 clips the chroma sample of a field's
# first and of its last pixel.
[[extra_bench]]
top = "mugwort_gl_tb"
files = ["model/mg_model_pkg.sv", "tb/mg_tb_pkg.sv", "tb/mugwort_gl_tb.sv", "tb/mg_counter_probes.sv"]
plusargs = ["+test=commit +counter_probes", "+test=reset_fab +counter_probes", "+test=reset_both +counter_probes",
            "+test=reset_pix +counter_probes", "+test=gamut +counter_probes", "+test=workload +counter_probes",
            "+test=idle +counter_probes", "+test=random +seed=1 +counter_probes", "+test=random +seed=16 +counter_probes"]

# CROSSINGS BETWEEN clk_fab AND clk_pix
[[crossing]]
scheme = "synchroniser"
from = ["u_flow.commit_ack", "u_flow.count_req", "u_flow.status_dropped", "u_flow.status_field_active", "u_flow.status_gap", "u_flow.status_line_error", "u_regs.commit_req", "u_regs.count_ack", "u_regs.status_clear"]
reason = "handshake requests and acknowledges and the status bits each enter a two-flop synchronizer of the other domain"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync.second_stage"]
to = ["u_regs.u_sync_pix_reset.first_stage"]
modes = ["func"]
reason = "the fabric domain sees the synchronized pixel reset through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_fab_n"]
to = ["u_flow.u_sync_fab_reset.first_stage"]
modes = ["func"]
reason = "the pixel domain sees the fabric reset through its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_flow.snap_recheck", "u_flow.snap_knee", "u_flow.snap_fields", "u_flow.snap_clip"]
to = ["u_regs.recheck_count", "u_regs.knee_count", "u_regs.field_count", "u_regs.clip_count"]
reason = "the counter snapshots are held from the field start until the synchronized count request has loaded them on the fabric side"

[[crossing]]
scheme = "qualified"
from = ["u_regs.g_staged[*].g_register.value"]
reason = "the staged coefficient set is held while the commit request passes its synchronizer, which enables the copy into the active registers"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the slave treats sequential and nonsequential transfers alike, and no register field lies above bit 13"

[[allow]]
what = "unread_input"
names = ["vin_c_field"]
reason = "the field identity that picks the vertical phase comes from the luma stream (vin_y_field)"

# PINS
# The pins keep release 2.0's edges and their order along each edge, in the
# new outline. signoff/release-2.0.def holds release 2.0's pins, written by
# scripts/frozen_start.py from release 2.0's final DEF.
[frozen]
start = "signoff/release-2.0.def"
keep = ["pin_order"]
reason = "the chip's channel slot keeps the full-size block's pin edges and order, so its wiring to the neighbours keeps its order"
