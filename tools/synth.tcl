lassign $argv out_dir decim_taps sdc_file
set rtl_files [lrange $argv 3 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# LIBRARIES
# The standard cells come first because the first Liberty sets the units.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

# Scan flops come in after the floorplan, clock gates only where the RTL
# places them, and delay cells only from hold repair.
set_dont_use {sg13g2_sdf* sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate* sg13g2_ebufn* sg13g2_antennanp sg13g2_fill* sg13g2_decap*}
set_tie_cells -low {sg13g2_tielo L_LO} -high {sg13g2_tiehi L_HI} -per_port
set_thread_count 4

# REGISTERS
# Every register of the RTL keeps its name and its polarity, so that the
# equivalence checks and the scan stitching find them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top mugwort_gl -parameter DECIM_TAPS=$decim_taps {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file
# Synthesis sizes every path to its estimate of the clock and gives the rest
# to area, so the layout's wires push the deep stages negative and its
# repair buffers them. 0.2 ns more setup uncertainty in synthesis alone
# left fewer repair buffers and 0.28 mW less workload power on a 148.5 MHz
# trial.
set_clock_uncertainty -setup 0.45 [get_clocks clk_pix]

# SYNTHESIS
# At 6.734 ns the default effort left the deep arithmetic stages up to
# 0.9 ns short after placement; high effort took them to 0.4 ns for 1.5%
# more area.
synthesize -effort high -stages $out_dir/stages
write_netlist $out_dir/mugwort_gl.v
write_register_record $out_dir/registers.tsv

# REPORTS
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/paths.txt
