number,draw,verdict,run,change
0,all,caught,test=gaps,"rtl/mg_knee.sv:326: 'ratio_shifted[c] > 27'd16382' inverted, in the logic of u_knee.ratio_next"
1,all,caught,test=gaps,"rtl/mg_recheck.sv:536: u_recheck.wait_w[18] inverted (Yosys's $aldff, pin Q, bit 4 of 14)"
2,all,survived,,"rtl/mg_recheck.sv:659: bit 0 of a constant inverted in '(difference < -13'sd2048) ? -12'sd2048 : difference[11:0]', in the logic of u_recheck.g_vector[1].u_vector.excursion (Yosys's $mux, pin B, bit 0 of 12)"
3,all,caught,test=gaps,rtl/mg_flow.sv:307: u_flow.commit_ack stuck at 1
4,all,caught,test=gaps,"rtl/mg_regs.sv:508: u_regs.read_phase stuck at 0 as the condition of 'read_phase ? read_value : 32'd0', in the logic of u_regs.ahb_hrdata"
5,all,caught,test=gaps,"rtl/mg_line_store.sv:525: '~tap_code[tap][9]' stuck at 0, in the logic of u_line_store.out_taps"
6,all,caught,test=gaps,"rtl/mg_hinterp.sv:271: u_hinterp.last_here stuck at 1 as the condition of 'if (last_here) begin', in the logic of u_hinterp.cb_window"
7,all,survived,,rtl/mg_clock_gate.sv:9: u_gate_recheck.enable stuck at 1 at pin GATE of u_gate_recheck.u_cell
8,all,caught,test=gaps,"rtl/mg_vinterp.sv:105: u_vinterp.stage_a_product_q[10] stuck at 1 (Yosys's $aldff, pin Q, bit 10 of 12)"
9,all,caught,test=gaps,"rtl/mg_decimate.sv:138: u_decimate.ahead_cr[14] stuck at 1 (Yosys's $aldff, pin Q, bit 2 of 12)"
10,all,survived,,"rtl/mg_procamp.sv:42: u_procamp.luma_sum[2] stuck at 0 in 'value > 15'sd2047', in the logic of u_procamp.out_y (Yosys's $gt, pin A, bit 2 of 15)"
11,all,caught,test=gaps,rtl/mg_output.sv:81: u_output.vout_valid inverted
12,all,caught,test=gaps,rtl/mg_sram.sv:35: u_line_store.g_slot[2].u_sram.access stuck at 0
13,all,caught,test=gaps,rtl/mg_sync.sv:13: u_regs.u_sync_commit_ack.first_stage inverted
14,all,caught,test=gaps,"rtl/mg_reciprocal.sv:48: u_knee.g_reciprocal[2].u_reciprocal.magnitude[8] stuck at 1 in 'magnitude << (4'd11 - exponent)', in the logic of u_knee.g_reciprocal[2].u_reciprocal.mantissa (Yosys's $shl, pin A, bit 8 of 12)"
15,all,survived,,"rtl/mg_rgb_to_ycc.sv:47: 'value < -17'sd2048' inverted, in the logic of u_rgb_to_ycc.b_minus_y"
16,all,caught,test=gaps,"rtl/mg_ycc_to_rgb.sv:51: u_ycc_to_rgb.sum_r[8] stuck at 0 in 'return value[11:0];', in the logic of u_ycc_to_rgb.out_r (Yosys's $mux, pin A, bit 8 of 12)"
17,all,caught,test=gaps,"rtl/mugwort_gl.sv:625: 'busy_recheck | decim_valid' inverted in 'busy_recheck | decim_valid | load', in the logic of u_gate_recheck.enable"
18,all,caught,"test=bist,legalize","rtl/mg_reset_sync.sv:23: u_reset_sync.rst_n_in stuck at 0 in 'scan_mode ? rst_n_in : second_stage', in the logic of u_reset_sync.rst_n_out"
19,all,set aside,,"rtl/mg_line_store.sv:686: u_line_store.input_full_q stuck at 1 in 'input_full_q <= 1'b0;', in the logic of u_line_store.input_full_q"
20,all,caught,test=gaps,"rtl/mg_flow.sv:334: u_flow.count_req_next stuck at 1 in '!count_req_next', in the logic of u_flow.transfer_idle_next"
21,all,caught,test=gaps,"rtl/mg_knee.sv:48: u_knee.gamut_low[4] stuck at 1 (Yosys's $aldff, pin Q, bit 4 of 10)"
22,all,caught,test=gaps,"rtl/mg_knee.sv:502: 'out_valid & apply_corrected' stuck at 0 in 'out_valid & apply_corrected & advance', in the logic of u_knee.corrected"
23,all,caught,test=gaps,"rtl/mg_knee.sv:396: u_knee.component_position[19] stuck at 1 in 'end else if (lower_1_0) begin', in the logic of u_knee.knee_position (Yosys's $mux, pin B, bit 6 of 13)"
24,all,caught,test=gaps,"rtl/mg_line_store.sv:485: bit 2 of the value after 'tap_code[tap] = tap_code[tap] | slot_data[slot][10 * stage3_index_q +: 10];' stuck at 1, in the logic of u_line_store.tap_code (Yosys's $mux, pin Y, bit 2 of 10)"
25,all,caught,test=gaps,"rtl/mg_recheck.sv:46: 'value > 16'sd2047' inverted as the condition of 'if (value < -16'sd2048) begin', in the logic of u_recheck.interp_cr"
26,all,set aside,,rtl/mg_knee.sv:175: u_knee.vector_y is never reset
27,all,caught,test=gaps,"rtl/mg_procamp.sv:169: u_procamp.out_cr[2] inverted (Yosys's $aldff, pin Q, bit 2 of 12)"
28,all,caught,test=gaps,"rtl/mg_knee.sv:234: u_knee.delay_store_d[15] stuck at 1 (Yosys's $aldff, pin Q, bit 3 of 12)"
29,all,caught,test=gamut,"rtl/mg_knee.sv:157: 'skip_next[c] = (component[c] == y)' stuck at 0, in the logic of u_knee.skip_next"
30,all,survived,,"rtl/mg_flow.sv:546: bit 5 of a constant inverted in 'if (snapshot_clear) begin', in the logic of u_flow.snap_recheck (Yosys's $mux, pin B, bit 5 of 24)"
31,all,caught,test=gaps,"rtl/mg_procamp.sv:88: bit 4 of a constant inverted in '$signed({2'b00, in_y}) - 12'sd64', in the logic of u_procamp.luma_sum (Yosys's $sub, pin B, bit 4 of 7)"
90,control,caught,test=gaps,rtl/mg_flow.sv:380: u_flow.advance_ycc_to_rgb stuck at 1
91,control,survived,,"rtl/mg_decimate.sv:129: 'in_valid | (|ahead_valid)' stuck at 1 in 'in_valid | (|ahead_valid) | center_valid', in the logic of u_decimate.window_enable"
92,control,equivalent,,"rtl/mg_line_store.sv:172: '|channel_load_q' stuck at 1, in the logic of u_line_store.read_enable"
93,control,caught,test=gaps,rtl/mg_rgb_to_ycc.sv:175: u_rgb_to_ycc.out_last stuck at 0
94,control,survived,,"rtl/mg_line_store.sv:458: u_line_store.read_request stuck at 1 in 'read_request & ~write_here', in the logic of u_line_store.g_slot[4].u_sram.read"
95,control,caught,test=gaps,rtl/mg_regs.sv:277: u_regs.ahb_hreadyout stuck at 0
96,control,caught,test=gaps,"rtl/mg_knee.sv:502: 'out_valid & apply_corrected' inverted, in the logic of u_knee.corrected"
97,control,caught,test=gaps,"rtl/mg_flow.sv:363: the value after 'ready_next = commit_idle_next && transfer_idle_next && luma_line_ok;' stuck at 0 in 'ready_next = mid_line_next || luma_line_ok;', in the logic of u_flow.ready_next"
98,control,survived,,"rtl/mg_knee.sv:158: 'difference[c][9:0] != 10'd0' inverted, in the logic of u_knee.skip_next"
99,control,caught,"test=bist,legalize","rtl/mg_sram.sv:47: u_line_store.g_slot[1].u_sram.bist_select stuck at 1 in 'bist_select & ~bist_hold', in the logic of u_line_store.g_slot[1].u_sram.bist_memory_enable"
100,control,caught,test=gaps,rtl/mg_flow.sv:380: u_flow.advance_recheck stuck at 1
101,control,caught,test=gaps,"rtl/mg_flow.sv:137: u_flow.line_end_inside stuck at 0 in 'line_end_inside && line_count == lines - 11'd1', in the logic of u_flow.field_end_inside"
102,control,caught,test=gaps,"rtl/mg_line_store.sv:493: u_flow.advance[0] stuck at 0 in 'advance & stage3_valid_q', in the logic of u_line_store.u_gate_out.enable"
103,control,caught,test=gaps,rtl/mg_line_store.sv:498: u_line_store.out_valid inverted
104,control,caught,"test=bist,legalize","rtl/mg_sram.sv:47: '~scan_mode' stuck at 0, in the logic of u_line_store.g_slot[4].u_sram.bist_memory_enable"
105,control,caught,test=gaps,"rtl/mg_flow.sv:153: 'state == ACTIVE' stuck at 1 in 'accept && state == ACTIVE', in the logic of u_flow.pixel_taken"
106,control,caught,test=gaps,"rtl/mg_regs.sv:312: bit 0 of a constant inverted in 'data_word == 10'(WORD_CONTROL)', in the logic of u_regs.control_write"
107,control,caught,"test=bist,legalize","rtl/mg_sram.sv:46: u_line_store.g_slot[0].u_sram.scan_mode stuck at 0 in '~scan_mode', in the logic of u_line_store.g_slot[2].u_sram.memory_enable"
108,control,survived,,"rtl/mg_knee.sv:158: 'difference[c][12:10] == 3'b000' stuck at 0 in 'difference[c][12:10] == 3'b000 && difference[c][9:0] != 10'd0', in the logic of u_knee.skip_next"
109,control,caught,test=gaps,rtl/mg_flow.sv:380: u_flow.advance_decimate stuck at 0
110,control,caught,test=gaps,"rtl/mg_flow.sv:326: u_flow.u_sync_fab_reset.q stuck at 0 in 'count_req_next = 1'b0;', in the logic of u_flow.count_req_next"
