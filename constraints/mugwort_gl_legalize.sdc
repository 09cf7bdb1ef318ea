# LEGALIZE STAGED BITS
# The two staged bits of LEGALIZE are spare flops of the register bank's
# pool (the spare list in the specification's Release 4.1 change). They
# are held data like the rest of the staged set and take its exceptions:
# a bound of one pixel period on the copy into the active bits, and no
# hold check, since they do not change while a commit copies them.
set legalize_staged [get_cells {spare_m2x8_fabflop_1 spare_m2x8_fabflop_2}]
if {[llength $legalize_staged] != 2} {
  error "the staged LEGALIZE flops are not in the design"
}
set pixel_period [get_property [get_clocks clk_pix] period]
set_max_delay $pixel_period -ignore_clock_latency -from $legalize_staged -to [get_clocks clk_pix]
set_false_path -hold -from $legalize_staged -to [get_clocks clk_pix]
