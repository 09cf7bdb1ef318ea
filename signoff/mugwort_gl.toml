include = "signoff/mugwort_gl.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/mugwort_gl.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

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
