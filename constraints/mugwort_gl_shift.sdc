# CLOCKS
create_clock -name clk_pix -period 40.0 [get_ports clk_pix]
create_clock -name clk_fab -period 40.0 [get_ports clk_fab]
set_clock_uncertainty -setup 0.25 [get_clocks clk_pix]
set_clock_uncertainty -setup 0.5 [get_clocks clk_fab]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_pix clk_fab}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Shift mode holds scan_en high, so every flop takes its scan input and every
# clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode holds scan_mode high, so the reset synchronizer is bypassed and
# the SRAMs are disabled.
set_case_analysis 1 [get_ports scan_mode]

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

# PORTS
# The tester drives and samples every port 10 ns from the edge of the clock
# that times it.
set fabric_in [get_ports -filter "direction == input" {ahb_* rst_fab_n scan_in[7]}]
set fabric_out [get_ports -filter "direction == output" {ahb_* scan_out[7]}]
set pixel_in [get_ports -filter "direction == input" {vin_* bist_* rst_pix_n scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set pixel_out [get_ports -filter "direction == output" {vin_* vout_* bist_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$pixel_clock -max 10.0 $pixel_in
set_input_delay {*}$pixel_clock -min 0.0 $pixel_in
set_output_delay {*}$pixel_clock -max 10.0 $pixel_out
set_output_delay {*}$pixel_clock -min 0.0 $pixel_out
set_input_delay {*}$fabric_clock -max 10.0 $fabric_in
set_input_delay {*}$fabric_clock -min 0.0 $fabric_in
set_output_delay {*}$fabric_clock -max 10.0 $fabric_out
set_output_delay {*}$fabric_clock -min 0.0 $fabric_out

# CROSSINGS BETWEEN clk_fab AND clk_pix
# Each bound is one source period of shift mode, 40 ns for either clock. The
# functional mode's bounds would leave no room after the 10 ns port budgets.
set staged [get_cells u_regs.g_staged*.value*]
set snapshots [get_cells u_flow.snap_*]
set pixel_sync_first [get_pins u_flow.u_sync_*.first_stage*/D]
set fabric_sync_first [get_pins u_regs.u_sync_*.first_stage*/D]

# The staged coefficient set is held while the commit request passes a
# two-flop synchronizer, so its copy into the active registers needs only a
# bound of one pixel period on the data skew.
set_max_delay 40.0 -ignore_clock_latency -from $staged -to [get_clocks clk_pix]
# The staged set does not change while it is copied, so hold is not checked.
set_false_path -hold -from $staged -to [get_clocks clk_pix]

# The counter snapshots are held from the field start until the fabric side
# has seen the handshake, so their capture needs a bound of one fabric period.
set_max_delay 40.0 -ignore_clock_latency -from $snapshots -to [get_clocks clk_fab]
# The snapshots do not change while they are captured, so hold is not checked.
set_false_path -hold -from $snapshots -to [get_clocks clk_fab]

# Requests, acknowledges, status bits and the other side's reset enter a
# first synchronizer stage. A bound of one source period keeps the bits of a
# word within one source cycle of each other, and leaves the fabric reset,
# which arrives late in its clk_fab cycle, room to reach the pixel side.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_fab] -to $pixel_sync_first
# A first synchronizer stage samples asynchronously, so hold does not apply.
set_false_path -hold -from [get_clocks clk_fab] -to $pixel_sync_first
# The same bound of one source period holds into the fabric side.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_pix] -to $fabric_sync_first
# A first synchronizer stage samples asynchronously, so hold does not apply.
set_false_path -hold -from [get_clocks clk_pix] -to $fabric_sync_first
