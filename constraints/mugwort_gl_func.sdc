# CLOCKS
create_clock -name clk_pix -period 6.734 [get_ports clk_pix]
create_clock -name clk_fab -period 16.667 [get_ports clk_fab]
set_clock_uncertainty -setup 0.25 [get_clocks clk_pix]
set_clock_uncertainty -setup 0.5 [get_clocks clk_fab]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_pix clk_fab}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds scan_en low, so the scan flops take D and every clock
# gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# Functional mode holds scan_mode low, so the reset synchronizer drives the
# pixel domain's resets and the SRAMs are enabled.
set_case_analysis 0 [get_ports scan_mode]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.025 [all_outputs]

source /opt/signoff/sdc.tcl
set pixel_clock [at_mean_arrival clk_pix]
set fabric_clock [at_mean_arrival clk_fab]

# VIDEO INPUT (clk_pix)
set video_in [get_ports -filter "direction == input" vin_*]
set video_ready [get_ports {vin_y_ready vin_c_ready}]
set_input_delay {*}$pixel_clock -max 3.3 $video_in
set_input_delay {*}$pixel_clock -min 0.0 $video_in
set_output_delay {*}$pixel_clock -max 3.3 $video_ready
set_output_delay {*}$pixel_clock -min 0.0 $video_ready

# VIDEO OUTPUT (clk_pix)
set video_out [get_ports vout_*]
set_output_delay {*}$pixel_clock -max 4.2 $video_out
set_output_delay {*}$pixel_clock -min 0.0 $video_out

# AHB-LITE SLAVE AND FABRIC RESET (clk_fab)
# rst_fab_n is released on a clk_fab edge, so it is timed like an AHB input
# and its recovery and removal are checked at the slave's registers.
set ahb_in [concat [get_ports -filter "direction == input" ahb_*] [get_ports rst_fab_n]]
set ahb_out [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric_clock -max 7.5 $ahb_in
set_input_delay {*}$fabric_clock -min 0.0 $ahb_in
set_output_delay {*}$fabric_clock -max 7.5 $ahb_out
set_output_delay {*}$fabric_clock -min 0.0 $ahb_out

# SRAM BIST (clk_pix)
set bist_in [get_ports -filter "direction == input" bist_*]
set bist_out [get_ports bist_data_out*]
set_input_delay {*}$pixel_clock -max 3.3 $bist_in
set_input_delay {*}$pixel_clock -min 0.0 $bist_in
set_output_delay {*}$pixel_clock -max 4.2 $bist_out
set_output_delay {*}$pixel_clock -min 0.0 $bist_out

# PIXEL RESET AND SCAN
set pixel_other_in [get_ports {rst_pix_n scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set pixel_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$pixel_clock -max 3.3 $pixel_other_in
set_input_delay {*}$pixel_clock -min 0.0 $pixel_other_in
set_output_delay {*}$pixel_clock -max 4.2 $pixel_scan_out
set_output_delay {*}$pixel_clock -min 0.0 $pixel_scan_out
# rst_pix_n also pulls the readies and vout_valid low at once, through an
# AND gate at each port. Their flops are held clear by the synchronized reset
# whenever rst_pix_n rises (asserted by the counter probes), so this path only
# carries the asynchronous assertion and has no cycle to meet.
set_false_path -setup -from [get_ports rst_pix_n] -to [get_ports {vin_y_ready vin_c_ready vout_valid}]
set_input_delay {*}$fabric_clock -max 3.3 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_clock -max 4.2 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_clock -min 0.0 [get_ports {scan_out[7]}]

# CROSSINGS BETWEEN clk_fab AND clk_pix
set staged [get_cells u_regs.g_staged*.value*]
set snapshots [get_cells u_flow.snap_*]
set pixel_sync_first [get_pins u_flow.u_sync_*.first_stage*/D]
set fabric_sync_first [get_pins u_regs.u_sync_*.first_stage*/D]

# The staged coefficient set is held while the commit request passes a
# two-flop synchronizer, so its copy into the active registers needs only a
# bound of one pixel period on the data skew.
set_max_delay 6.734 -ignore_clock_latency -from $staged -to [get_clocks clk_pix]
# The staged set does not change while it is copied, so hold is not checked.
set_false_path -hold -from $staged -to [get_clocks clk_pix]

# The counter snapshots load at the end of a field's drain and hold until the
# fabric side has captured them on the count request, through a pixel reset
# too until its delayed clear, so their capture needs a bound of one fabric
# period.
set_max_delay 16.667 -ignore_clock_latency -from $snapshots -to [get_clocks clk_fab]
# The snapshots do not change while they are captured, so hold is not checked.
set_false_path -hold -from $snapshots -to [get_clocks clk_fab]

# Requests, acknowledges, status bits and the other side's reset enter a
# first synchronizer stage. A bound of one source period keeps the bits of a
# word within one source cycle of each other, and leaves the fabric reset,
# which arrives late in its clk_fab cycle, room to reach the pixel side.
set_max_delay 16.667 -ignore_clock_latency -from [get_clocks clk_fab] -to $pixel_sync_first
# A first synchronizer stage samples asynchronously, so hold does not apply.
set_false_path -hold -from [get_clocks clk_fab] -to $pixel_sync_first
# The same bound of one source period holds into the fabric side.
set_max_delay 6.734 -ignore_clock_latency -from [get_clocks clk_pix] -to $fabric_sync_first
# A first synchronizer stage samples asynchronously, so hold does not apply.
set_false_path -hold -from [get_clocks clk_pix] -to $fabric_sync_first
