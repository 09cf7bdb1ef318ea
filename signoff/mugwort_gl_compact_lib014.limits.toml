kind = "block"
kit = "ihp-sg13g2"
cells = 64000                      # ceiling: twice the planned 32,000 placed cells

# 148.5 MHz GRADE AT THE PDK'S CELL LIBERTY 0.1.4
# The 148.5 MHz grade's clocks, port budgets and goals on the outline frozen
# at RTL freeze, timed with the cell Liberty that the PDK ships (revision
# 0.1.4) at every corner in place of the flow platform's copies (revision 0.1.3).

# CLOCKS
[[timing.clock]]
name = "clk_pix"
modes = ["func"]
period_ns = 6.734                  # 148.5 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_fab"
modes = ["func"]
period_ns = 16.667                 # 60 MHz, AHB-Lite only
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = "clk_pix"
modes = ["shift"]
period_ns = 40.0                   # scan shift, 25 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_fab"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.5]

# PORTS
[[timing.port]]
name = ["vin_*"]                   # frame-store reader, ready included
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 25

[[timing.port]]
name = ["vout_*"]                  # SDI formatter
modes = ["func"]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 25

[[timing.port]]
name = ["ahb_*", "rst_fab_n"]     # HRESETn is released on a clk_fab edge
modes = ["func"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]
driver = "sg13g2_buf_4"
load_ff = 25

[[timing.port]]
name = ["bist_*"]                  # chip BIST controller on the pixel clock
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 25

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 25

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 25

# LAYOUT
[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal1"            # TopMetal2 belongs to the chip grid
top_supply_layer = "TopMetal1"

# GOALS
[[goal]]
figure = "bench_pixels_per_cycle"
min = 0.99

[[goal]]
figure = "bench_max_latency_cycles"
max = 50

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# Workload power at 148.5 MHz, typical corner: the energy per pixel of the
# 120 MHz grade's power goal (34.9 mW at 120 MHz, scaled by 148.5 / 120).
[[goal]]
figure = "power_mw"
max = 43.1

# OUTLINE, fixed at RTL freeze: die 1988.64 x 1428.84 um (core 1968.48 x 1406.16 um,
# 1.4:1 at 54% starting utilization of the DECIM_TAPS = 11 netlist)
[[goal]]
figure = "die_area_um2"
min = 2841000
max = 2842000

# CORNERS
# The PDK's cell Liberty, revision 0.1.4.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
