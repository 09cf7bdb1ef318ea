# Release 4.4: release 4.3's function with the mended counter snapshot and
# status clear crossings, laid out again on the outline frozen at RTL freeze
# with the PDK's cell Liberty, revision 0.1.4, in every stage and at every
# corner. layout=... names another flow folder under build/, such as a
# trial's, and draw=... another draw of the workload for the power check
# (the run's plusargs, such as "+test=workload +seed=2").
include = "signoff/mugwort_gl_compact_lib014.limits.toml"
design = "design_148.json"
patience = 4

[vars]
layout = "build/flow"
draw = "test=workload"

[files]
synth = "build/synth/mugwort_gl.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# LEGALIZE's staged bits are registers of the staged set again, which the
# functional constraints cover. Release 4.1's constraints/mugwort_gl_legalize.sdc
# named the two spare flops that carried them in its metal-only change; a
# new layout has no such flops, and the file stays in that release's commit.
[[mode]]
name = "func"
sdc = ["constraints/mugwort_gl_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mugwort_gl_shift.sdc"]

# The PDK's SRAM Liberty by role. It differs from the flow platform's copy
# only in A_DOUT's capacitance limit (0.064 pF), which the platform's copy
# gives as an unreadable figure.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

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
            "+test=reset_fab +probes", "+test=reset_both +probes", "+test=bist,legalize +probes", "+test=random +seed=1 +probes"]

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
            "+test=idle +counter_probes", "+test=random +seed=1 +counter_probes", "+test=random +seed=16 +counter_probes",
            "+test=legalize +counter_probes"]

# KNEE SKIP PROBES
# The same bench with a checker bound into the knee: each component's
# operand and reciprocal gate enables against the model's skip decision
# for every advancing pixel, and closed without one.
[[extra_bench]]
top = "mugwort_gl_tb"
files = ["model/mg_model_pkg.sv", "tb/mg_tb_pkg.sv", "tb/mugwort_gl_tb.sv", "tb/mg_knee_skip_probes.sv"]
plusargs = ["+test=workload +knee_skip_probes", "+test=gamut +knee_skip_probes", "+test=commit +knee_skip_probes",
            "+test=reset_pix +knee_skip_probes", "+test=idle +knee_skip_probes", "+test=legalize +knee_skip_probes",
            "+test=random +seed=1 +knee_skip_probes"]

# RE-CHECK SKIP PROBES
# The same check bound into the re-check, on the runs that carry video.
[[extra_bench]]
top = "mugwort_gl_tb"
files = ["model/mg_model_pkg.sv", "tb/mg_tb_pkg.sv", "tb/mugwort_gl_tb.sv", "tb/mg_recheck_skip_probes.sv"]
plusargs = ["+test=workload +recheck_skip_probes", "+test=gamut +recheck_skip_probes", "+test=commit +recheck_skip_probes",
            "+test=formats +recheck_skip_probes", "+test=idle +recheck_skip_probes", "+test=legalize +recheck_skip_probes",
            "+test=random +seed=1 +recheck_skip_probes"]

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
reason = "the counter snapshots load only at the end of a field's drain, while the count request is low on both sides, and at the pixel reset's clear eight clk_pix cycles after the reset falls, once the fabric side has stopped capturing; they hold while the synchronized count request loads them on the fabric side"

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

# POWER
# Feed points where the chip's TopMetal2 straps cross the block's TopMetal1
# straps, as flow/power_sources.tcl writes them from the routed DEF.
[power]
workload = "$draw"
sources.VDD = [
  ["TopMetal1", 1951.48, 45.00],
  ["TopMetal1", 1951.48, 225.00],
  ["TopMetal1", 1951.48, 405.00],
  ["TopMetal1", 1951.48, 585.00],
  ["TopMetal1", 1951.48, 765.00],
  ["TopMetal1", 1951.48, 945.00],
  ["TopMetal1", 1951.48, 1125.00],
  ["TopMetal1", 1951.48, 1305.00],
  ["TopMetal1", 1875.88, 45.00],
  ["TopMetal1", 1875.88, 225.00],
  ["TopMetal1", 1875.88, 405.00],
  ["TopMetal1", 1875.88, 585.00],
  ["TopMetal1", 1875.88, 765.00],
  ["TopMetal1", 1875.88, 945.00],
  ["TopMetal1", 1875.88, 1125.00],
  ["TopMetal1", 1875.88, 1305.00],
  ["TopMetal1", 1800.28, 45.00],
  ["TopMetal1", 1800.28, 225.00],
  ["TopMetal1", 1800.28, 405.00],
  ["TopMetal1", 1800.28, 585.00],
  ["TopMetal1", 1800.28, 765.00],
  ["TopMetal1", 1800.28, 945.00],
  ["TopMetal1", 1800.28, 1125.00],
  ["TopMetal1", 1800.28, 1305.00],
  ["TopMetal1", 1724.68, 45.00],
  ["TopMetal1", 1724.68, 225.00],
  ["TopMetal1", 1724.68, 405.00],
  ["TopMetal1", 1724.68, 585.00],
  ["TopMetal1", 1724.68, 765.00],
  ["TopMetal1", 1724.68, 945.00],
  ["TopMetal1", 1724.68, 1125.00],
  ["TopMetal1", 1724.68, 1305.00],
  ["TopMetal1", 1649.08, 45.00],
  ["TopMetal1", 1649.08, 225.00],
  ["TopMetal1", 1649.08, 405.00],
  ["TopMetal1", 1649.08, 585.00],
  ["TopMetal1", 1649.08, 765.00],
  ["TopMetal1", 1649.08, 945.00],
  ["TopMetal1", 1649.08, 1125.00],
  ["TopMetal1", 1649.08, 1305.00],
  ["TopMetal1", 1573.48, 45.00],
  ["TopMetal1", 1573.48, 225.00],
  ["TopMetal1", 1573.48, 405.00],
  ["TopMetal1", 1573.48, 585.00],
  ["TopMetal1", 1573.48, 765.00],
  ["TopMetal1", 1573.48, 945.00],
  ["TopMetal1", 1573.48, 1125.00],
  ["TopMetal1", 1573.48, 1305.00],
  ["TopMetal1", 1497.88, 45.00],
  ["TopMetal1", 1497.88, 225.00],
  ["TopMetal1", 1497.88, 405.00],
  ["TopMetal1", 1497.88, 585.00],
  ["TopMetal1", 1497.88, 765.00],
  ["TopMetal1", 1497.88, 945.00],
  ["TopMetal1", 1497.88, 1125.00],
  ["TopMetal1", 1497.88, 1305.00],
  ["TopMetal1", 1422.28, 45.00],
  ["TopMetal1", 1422.28, 225.00],
  ["TopMetal1", 1422.28, 405.00],
  ["TopMetal1", 1422.28, 585.00],
  ["TopMetal1", 1422.28, 765.00],
  ["TopMetal1", 1422.28, 945.00],
  ["TopMetal1", 1422.28, 1125.00],
  ["TopMetal1", 1422.28, 1305.00],
  ["TopMetal1", 1346.68, 45.00],
  ["TopMetal1", 1346.68, 225.00],
  ["TopMetal1", 1346.68, 405.00],
  ["TopMetal1", 1346.68, 585.00],
  ["TopMetal1", 1346.68, 765.00],
  ["TopMetal1", 1346.68, 945.00],
  ["TopMetal1", 1346.68, 1125.00],
  ["TopMetal1", 1346.68, 1305.00],
  ["TopMetal1", 1271.08, 45.00],
  ["TopMetal1", 1271.08, 225.00],
  ["TopMetal1", 1271.08, 405.00],
  ["TopMetal1", 1271.08, 585.00],
  ["TopMetal1", 1271.08, 765.00],
  ["TopMetal1", 1271.08, 945.00],
  ["TopMetal1", 1271.08, 1125.00],
  ["TopMetal1", 1271.08, 1305.00],
  ["TopMetal1", 1195.48, 45.00],
  ["TopMetal1", 1195.48, 225.00],
  ["TopMetal1", 1195.48, 405.00],
  ["TopMetal1", 1195.48, 585.00],
  ["TopMetal1", 1195.48, 765.00],
  ["TopMetal1", 1195.48, 945.00],
  ["TopMetal1", 1195.48, 1125.00],
  ["TopMetal1", 1195.48, 1305.00],
  ["TopMetal1", 1119.88, 45.00],
  ["TopMetal1", 1119.88, 225.00],
  ["TopMetal1", 1119.88, 405.00],
  ["TopMetal1", 1119.88, 585.00],
  ["TopMetal1", 1119.88, 765.00],
  ["TopMetal1", 1119.88, 945.00],
  ["TopMetal1", 1119.88, 1125.00],
  ["TopMetal1", 1119.88, 1305.00],
  ["TopMetal1", 1044.28, 45.00],
  ["TopMetal1", 1044.28, 225.00],
  ["TopMetal1", 1044.28, 405.00],
  ["TopMetal1", 1044.28, 585.00],
  ["TopMetal1", 1044.28, 765.00],
  ["TopMetal1", 1044.28, 945.00],
  ["TopMetal1", 1044.28, 1125.00],
  ["TopMetal1", 1044.28, 1305.00],
  ["TopMetal1", 968.68, 45.00],
  ["TopMetal1", 968.68, 225.00],
  ["TopMetal1", 968.68, 405.00],
  ["TopMetal1", 968.68, 585.00],
  ["TopMetal1", 968.68, 765.00],
  ["TopMetal1", 968.68, 945.00],
  ["TopMetal1", 968.68, 1125.00],
  ["TopMetal1", 968.68, 1305.00],
  ["TopMetal1", 893.08, 45.00],
  ["TopMetal1", 893.08, 225.00],
  ["TopMetal1", 893.08, 405.00],
  ["TopMetal1", 893.08, 585.00],
  ["TopMetal1", 893.08, 765.00],
  ["TopMetal1", 893.08, 945.00],
  ["TopMetal1", 893.08, 1125.00],
  ["TopMetal1", 893.08, 1305.00],
  ["TopMetal1", 817.48, 45.00],
  ["TopMetal1", 817.48, 225.00],
  ["TopMetal1", 817.48, 405.00],
  ["TopMetal1", 817.48, 585.00],
  ["TopMetal1", 817.48, 765.00],
  ["TopMetal1", 817.48, 945.00],
  ["TopMetal1", 817.48, 1125.00],
  ["TopMetal1", 817.48, 1305.00],
  ["TopMetal1", 741.88, 45.00],
  ["TopMetal1", 741.88, 225.00],
  ["TopMetal1", 741.88, 405.00],
  ["TopMetal1", 741.88, 585.00],
  ["TopMetal1", 741.88, 765.00],
  ["TopMetal1", 741.88, 945.00],
  ["TopMetal1", 741.88, 1125.00],
  ["TopMetal1", 741.88, 1305.00],
  ["TopMetal1", 666.28, 45.00],
  ["TopMetal1", 666.28, 225.00],
  ["TopMetal1", 666.28, 405.00],
  ["TopMetal1", 666.28, 585.00],
  ["TopMetal1", 666.28, 765.00],
  ["TopMetal1", 666.28, 945.00],
  ["TopMetal1", 666.28, 1125.00],
  ["TopMetal1", 666.28, 1305.00],
  ["TopMetal1", 590.68, 45.00],
  ["TopMetal1", 590.68, 225.00],
  ["TopMetal1", 590.68, 405.00],
  ["TopMetal1", 590.68, 585.00],
  ["TopMetal1", 590.68, 765.00],
  ["TopMetal1", 590.68, 945.00],
  ["TopMetal1", 590.68, 1125.00],
  ["TopMetal1", 590.68, 1305.00],
  ["TopMetal1", 515.08, 45.00],
  ["TopMetal1", 515.08, 225.00],
  ["TopMetal1", 515.08, 405.00],
  ["TopMetal1", 515.08, 585.00],
  ["TopMetal1", 515.08, 765.00],
  ["TopMetal1", 515.08, 945.00],
  ["TopMetal1", 515.08, 1125.00],
  ["TopMetal1", 515.08, 1305.00],
  ["TopMetal1", 439.48, 45.00],
  ["TopMetal1", 439.48, 225.00],
  ["TopMetal1", 439.48, 405.00],
  ["TopMetal1", 439.48, 585.00],
  ["TopMetal1", 439.48, 765.00],
  ["TopMetal1", 439.48, 945.00],
  ["TopMetal1", 439.48, 1125.00],
  ["TopMetal1", 439.48, 1305.00],
  ["TopMetal1", 363.88, 45.00],
  ["TopMetal1", 363.88, 225.00],
  ["TopMetal1", 363.88, 405.00],
  ["TopMetal1", 363.88, 585.00],
  ["TopMetal1", 363.88, 765.00],
  ["TopMetal1", 363.88, 945.00],
  ["TopMetal1", 363.88, 1125.00],
  ["TopMetal1", 363.88, 1305.00],
  ["TopMetal1", 288.28, 45.00],
  ["TopMetal1", 288.28, 225.00],
  ["TopMetal1", 288.28, 405.00],
  ["TopMetal1", 288.28, 585.00],
  ["TopMetal1", 288.28, 765.00],
  ["TopMetal1", 288.28, 945.00],
  ["TopMetal1", 288.28, 1125.00],
  ["TopMetal1", 288.28, 1305.00],
  ["TopMetal1", 212.68, 45.00],
  ["TopMetal1", 212.68, 225.00],
  ["TopMetal1", 212.68, 405.00],
  ["TopMetal1", 212.68, 585.00],
  ["TopMetal1", 212.68, 765.00],
  ["TopMetal1", 212.68, 945.00],
  ["TopMetal1", 212.68, 1125.00],
  ["TopMetal1", 212.68, 1305.00],
  ["TopMetal1", 137.08, 45.00],
  ["TopMetal1", 137.08, 225.00],
  ["TopMetal1", 137.08, 405.00],
  ["TopMetal1", 137.08, 585.00],
  ["TopMetal1", 137.08, 765.00],
  ["TopMetal1", 137.08, 945.00],
  ["TopMetal1", 137.08, 1125.00],
  ["TopMetal1", 137.08, 1305.00],
  ["TopMetal1", 61.48, 45.00],
  ["TopMetal1", 61.48, 225.00],
  ["TopMetal1", 61.48, 405.00],
  ["TopMetal1", 61.48, 585.00],
  ["TopMetal1", 61.48, 765.00],
  ["TopMetal1", 61.48, 945.00],
  ["TopMetal1", 61.48, 1125.00],
  ["TopMetal1", 61.48, 1305.00],
]
sources.VSS = [
  ["TopMetal1", 1913.68, 135.00],
  ["TopMetal1", 1913.68, 315.00],
  ["TopMetal1", 1913.68, 495.00],
  ["TopMetal1", 1913.68, 675.00],
  ["TopMetal1", 1913.68, 855.00],
  ["TopMetal1", 1913.68, 1035.00],
  ["TopMetal1", 1913.68, 1215.00],
  ["TopMetal1", 1913.68, 1395.00],
  ["TopMetal1", 1838.08, 135.00],
  ["TopMetal1", 1838.08, 315.00],
  ["TopMetal1", 1838.08, 495.00],
  ["TopMetal1", 1838.08, 675.00],
  ["TopMetal1", 1838.08, 855.00],
  ["TopMetal1", 1838.08, 1035.00],
  ["TopMetal1", 1838.08, 1215.00],
  ["TopMetal1", 1838.08, 1395.00],
  ["TopMetal1", 1762.48, 135.00],
  ["TopMetal1", 1762.48, 315.00],
  ["TopMetal1", 1762.48, 495.00],
  ["TopMetal1", 1762.48, 675.00],
  ["TopMetal1", 1762.48, 855.00],
  ["TopMetal1", 1762.48, 1035.00],
  ["TopMetal1", 1762.48, 1215.00],
  ["TopMetal1", 1762.48, 1395.00],
  ["TopMetal1", 1686.88, 135.00],
  ["TopMetal1", 1686.88, 315.00],
  ["TopMetal1", 1686.88, 495.00],
  ["TopMetal1", 1686.88, 675.00],
  ["TopMetal1", 1686.88, 855.00],
  ["TopMetal1", 1686.88, 1035.00],
  ["TopMetal1", 1686.88, 1215.00],
  ["TopMetal1", 1686.88, 1395.00],
  ["TopMetal1", 1611.28, 135.00],
  ["TopMetal1", 1611.28, 315.00],
  ["TopMetal1", 1611.28, 495.00],
  ["TopMetal1", 1611.28, 675.00],
  ["TopMetal1", 1611.28, 855.00],
  ["TopMetal1", 1611.28, 1035.00],
  ["TopMetal1", 1611.28, 1215.00],
  ["TopMetal1", 1611.28, 1395.00],
  ["TopMetal1", 1535.68, 135.00],
  ["TopMetal1", 1535.68, 315.00],
  ["TopMetal1", 1535.68, 495.00],
  ["TopMetal1", 1535.68, 675.00],
  ["TopMetal1", 1535.68, 855.00],
  ["TopMetal1", 1535.68, 1035.00],
  ["TopMetal1", 1535.68, 1215.00],
  ["TopMetal1", 1535.68, 1395.00],
  ["TopMetal1", 1460.08, 135.00],
  ["TopMetal1", 1460.08, 315.00],
  ["TopMetal1", 1460.08, 495.00],
  ["TopMetal1", 1460.08, 675.00],
  ["TopMetal1", 1460.08, 855.00],
  ["TopMetal1", 1460.08, 1035.00],
  ["TopMetal1", 1460.08, 1215.00],
  ["TopMetal1", 1460.08, 1395.00],
  ["TopMetal1", 1384.48, 135.00],
  ["TopMetal1", 1384.48, 315.00],
  ["TopMetal1", 1384.48, 495.00],
  ["TopMetal1", 1384.48, 675.00],
  ["TopMetal1", 1384.48, 855.00],
  ["TopMetal1", 1384.48, 1035.00],
  ["TopMetal1", 1384.48, 1215.00],
  ["TopMetal1", 1384.48, 1395.00],
  ["TopMetal1", 1308.88, 135.00],
  ["TopMetal1", 1308.88, 315.00],
  ["TopMetal1", 1308.88, 495.00],
  ["TopMetal1", 1308.88, 675.00],
  ["TopMetal1", 1308.88, 855.00],
  ["TopMetal1", 1308.88, 1035.00],
  ["TopMetal1", 1308.88, 1215.00],
  ["TopMetal1", 1308.88, 1395.00],
  ["TopMetal1", 1233.28, 135.00],
  ["TopMetal1", 1233.28, 315.00],
  ["TopMetal1", 1233.28, 495.00],
  ["TopMetal1", 1233.28, 675.00],
  ["TopMetal1", 1233.28, 855.00],
  ["TopMetal1", 1233.28, 1035.00],
  ["TopMetal1", 1233.28, 1215.00],
  ["TopMetal1", 1233.28, 1395.00],
  ["TopMetal1", 1157.68, 135.00],
  ["TopMetal1", 1157.68, 315.00],
  ["TopMetal1", 1157.68, 495.00],
  ["TopMetal1", 1157.68, 675.00],
  ["TopMetal1", 1157.68, 855.00],
  ["TopMetal1", 1157.68, 1035.00],
  ["TopMetal1", 1157.68, 1215.00],
  ["TopMetal1", 1157.68, 1395.00],
  ["TopMetal1", 1082.08, 135.00],
  ["TopMetal1", 1082.08, 315.00],
  ["TopMetal1", 1082.08, 495.00],
  ["TopMetal1", 1082.08, 675.00],
  ["TopMetal1", 1082.08, 855.00],
  ["TopMetal1", 1082.08, 1035.00],
  ["TopMetal1", 1082.08, 1215.00],
  ["TopMetal1", 1082.08, 1395.00],
  ["TopMetal1", 1006.48, 135.00],
  ["TopMetal1", 1006.48, 315.00],
  ["TopMetal1", 1006.48, 495.00],
  ["TopMetal1", 1006.48, 675.00],
  ["TopMetal1", 1006.48, 855.00],
  ["TopMetal1", 1006.48, 1035.00],
  ["TopMetal1", 1006.48, 1215.00],
  ["TopMetal1", 1006.48, 1395.00],
  ["TopMetal1", 930.88, 135.00],
  ["TopMetal1", 930.88, 315.00],
  ["TopMetal1", 930.88, 495.00],
  ["TopMetal1", 930.88, 675.00],
  ["TopMetal1", 930.88, 855.00],
  ["TopMetal1", 930.88, 1035.00],
  ["TopMetal1", 930.88, 1215.00],
  ["TopMetal1", 930.88, 1395.00],
  ["TopMetal1", 855.28, 135.00],
  ["TopMetal1", 855.28, 315.00],
  ["TopMetal1", 855.28, 495.00],
  ["TopMetal1", 855.28, 675.00],
  ["TopMetal1", 855.28, 855.00],
  ["TopMetal1", 855.28, 1035.00],
  ["TopMetal1", 855.28, 1215.00],
  ["TopMetal1", 855.28, 1395.00],
  ["TopMetal1", 779.68, 135.00],
  ["TopMetal1", 779.68, 315.00],
  ["TopMetal1", 779.68, 495.00],
  ["TopMetal1", 779.68, 675.00],
  ["TopMetal1", 779.68, 855.00],
  ["TopMetal1", 779.68, 1035.00],
  ["TopMetal1", 779.68, 1215.00],
  ["TopMetal1", 779.68, 1395.00],
  ["TopMetal1", 704.08, 135.00],
  ["TopMetal1", 704.08, 315.00],
  ["TopMetal1", 704.08, 495.00],
  ["TopMetal1", 704.08, 675.00],
  ["TopMetal1", 704.08, 855.00],
  ["TopMetal1", 704.08, 1035.00],
  ["TopMetal1", 704.08, 1215.00],
  ["TopMetal1", 704.08, 1395.00],
  ["TopMetal1", 628.48, 135.00],
  ["TopMetal1", 628.48, 315.00],
  ["TopMetal1", 628.48, 495.00],
  ["TopMetal1", 628.48, 675.00],
  ["TopMetal1", 628.48, 855.00],
  ["TopMetal1", 628.48, 1035.00],
  ["TopMetal1", 628.48, 1215.00],
  ["TopMetal1", 628.48, 1395.00],
  ["TopMetal1", 552.88, 135.00],
  ["TopMetal1", 552.88, 315.00],
  ["TopMetal1", 552.88, 495.00],
  ["TopMetal1", 552.88, 675.00],
  ["TopMetal1", 552.88, 855.00],
  ["TopMetal1", 552.88, 1035.00],
  ["TopMetal1", 552.88, 1215.00],
  ["TopMetal1", 552.88, 1395.00],
  ["TopMetal1", 477.28, 135.00],
  ["TopMetal1", 477.28, 315.00],
  ["TopMetal1", 477.28, 495.00],
  ["TopMetal1", 477.28, 675.00],
  ["TopMetal1", 477.28, 855.00],
  ["TopMetal1", 477.28, 1035.00],
  ["TopMetal1", 477.28, 1215.00],
  ["TopMetal1", 477.28, 1395.00],
  ["TopMetal1", 401.68, 135.00],
  ["TopMetal1", 401.68, 315.00],
  ["TopMetal1", 401.68, 495.00],
  ["TopMetal1", 401.68, 675.00],
  ["TopMetal1", 401.68, 855.00],
  ["TopMetal1", 401.68, 1035.00],
  ["TopMetal1", 401.68, 1215.00],
  ["TopMetal1", 401.68, 1395.00],
  ["TopMetal1", 326.08, 135.00],
  ["TopMetal1", 326.08, 315.00],
  ["TopMetal1", 326.08, 495.00],
  ["TopMetal1", 326.08, 675.00],
  ["TopMetal1", 326.08, 855.00],
  ["TopMetal1", 326.08, 1035.00],
  ["TopMetal1", 326.08, 1215.00],
  ["TopMetal1", 326.08, 1395.00],
  ["TopMetal1", 250.48, 135.00],
  ["TopMetal1", 250.48, 315.00],
  ["TopMetal1", 250.48, 495.00],
  ["TopMetal1", 250.48, 675.00],
  ["TopMetal1", 250.48, 855.00],
  ["TopMetal1", 250.48, 1035.00],
  ["TopMetal1", 250.48, 1215.00],
  ["TopMetal1", 250.48, 1395.00],
  ["TopMetal1", 174.88, 135.00],
  ["TopMetal1", 174.88, 315.00],
  ["TopMetal1", 174.88, 495.00],
  ["TopMetal1", 174.88, 675.00],
  ["TopMetal1", 174.88, 855.00],
  ["TopMetal1", 174.88, 1035.00],
  ["TopMetal1", 174.88, 1215.00],
  ["TopMetal1", 174.88, 1395.00],
  ["TopMetal1", 99.28, 135.00],
  ["TopMetal1", 99.28, 315.00],
  ["TopMetal1", 99.28, 495.00],
  ["TopMetal1", 99.28, 675.00],
  ["TopMetal1", 99.28, 855.00],
  ["TopMetal1", 99.28, 1035.00],
  ["TopMetal1", 99.28, 1215.00],
  ["TopMetal1", 99.28, 1395.00],
  ["TopMetal1", 23.68, 135.00],
  ["TopMetal1", 23.68, 315.00],
  ["TopMetal1", 23.68, 495.00],
  ["TopMetal1", 23.68, 675.00],
  ["TopMetal1", 23.68, 855.00],
  ["TopMetal1", 23.68, 1035.00],
  ["TopMetal1", 23.68, 1215.00],
  ["TopMetal1", 23.68, 1395.00],
]

# PINS AND OUTLINE
# The outline frozen at RTL freeze, with release 2.0's pins, which release
# 3.0 kept. signoff/release-2.0.def holds release 2.0's die area, rows,
# macros and pins.
[frozen]
start = "signoff/release-2.0.def"
keep = ["pins", "outline"]
reason = "the outline and pins were frozen at RTL freeze and release 2.0 and 3.0 carry them, so release 4.4 takes them as they are"

# FAULTS
# Each plants one error on a line of release 4.1's LEGALIZE change in the
# RTL, and the bench's legalize run must fail on it. They run only at a
# release, since each costs a bench run.
[[fault]]
# the knee ignores KNEE_BYPASS
patch = "tests/faults/legalize_knee_stuck.patch"
fails = "bench:run/test=bist,legalize"
release = true

[[fault]]
# the re-check ignores RECHECK_BYPASS
patch = "tests/faults/legalize_recheck_stuck.patch"
fails = "bench:run/test=bist,legalize"
release = true

[[fault]]
# a write of LEGALIZE while a commit is pending is not refused
patch = "tests/faults/legalize_refusal_missing.patch"
fails = "bench:run/test=bist,legalize"
release = true

[[fault]]
# the re-check takes RECHECK_BYPASS from the staged set on its gain clock
patch = "tests/faults/legalize_recheck_stage_clock.patch"
fails = "bench:run/test=bist,legalize"
release = true

[[fault]]
# the knee applies KNEE_BYPASS one pixel late
patch = "tests/faults/legalize_knee_late.patch"
fails = "bench:run/test=bist,legalize"
release = true

[[fault]]
# LEGALIZE reads back with its two bits swapped
patch = "tests/faults/legalize_readback_swap.patch"
fails = "bench:run/test=bist,legalize"
release = true

[[fault]]
# ID keeps release 4.0's bit 0
patch = "tests/faults/legalize_id_bit.patch"
fails = "bench:run/test=bist,legalize"
release = true

[[fault]]
# the fabric reset clears LEGALIZE at once instead of by the delayed clear
patch = "tests/faults/legalize_fabric_clear.patch"
fails = "bench:run/test=bist,legalize"
release = true
