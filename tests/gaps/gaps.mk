# COUNTER PROBES
# The testbench again, with tb/mg_counter_probes.sv bound into the register
# bank, the flow control, the output stage, the top level and every clock
# gate cell. A run is named by its test, and a random run by its seed as
# well. The random draws follow the pixel period. At 6.734 ns seed 16 is
# the only one among the first 40 whose fields clip the chroma sample of
# their first and of their last pixel.
GAP_DIR := build/gap_bench
GAP_BENCH := model/mg_model_pkg.sv tb/mg_tb_pkg.sv tb/mugwort_gl_tb.sv tb/mg_counter_probes.sv
GAP_RUNS := commit reset_fab reset_both reset_pix gamut workload idle random-1 random-16

.PHONY: check-gap-bench check-gap-bench-fails

# $(1) RTL files, $(2) folder of the logs, $(3) runs. Each run must end in
# BENCH PASS with both checkers reporting in.
gap_runs = mkdir -p $(2); failed=0; for run in $(3); do \
  case $$run in *-*) args="+test=$${run%-*} +seed=$${run\#\#*-}" ;; *) args="+test=$$run" ;; esac; \
  log=$(2)/$$run.log; \
  if $(call sim_run,mugwort_gl_tb) $(SIM_MODELS) $(1) $(GAP_BENCH) $$args +counter_probes +period_ns=$(PIX_PERIOD_NS) > $$log 2>&1 \
      && [ "$$(tail -1 $$log)" = "BENCH PASS" ] && [ $$(grep -c '^counter probes: .* checked in ' $$log) -eq 3 ]; then \
    echo "$$run PASS"; \
  else \
    echo "$$run FAIL"; grep -m3 -E 'counter probe:|^ERROR|BENCH FAIL' $$log; failed=1; \
  fi; \
done; exit $$failed

check-gap-bench:
	@$(period_given)
	$(call gap_runs,$(RTL_FILES),$(GAP_DIR)/good,$(GAP_RUNS))
	grep -q '^counter probes: the first pixel of a field clips its chroma' $(GAP_DIR)/good/random-16.log
	grep -q '^counter probes: the last pixel of a field clips its chroma' $(GAP_DIR)/good/random-16.log
	@echo "the counter probes pass on the RTL, and the field edges clip chroma"

# PLANTED FAULTS
# One copy of the RTL for each check, with a fault planted by sed. The
# fault's runs must fail, and one of their logs must hold the check's
# message. The locked bench alone passes clip_late, reset_sync,
# reset_fab_sync, snapshot_clear, held_write and window_open.
GAP_BAD := $(GAP_DIR)/bad
GAP_FAULTS := clip_late last_chroma early_clear reset_sync reset_fab_sync snapshot_clear held_write window_open ready_reset

# CLIP_COUNT loaded one fabric cycle after the other counters
GAP_FILE_clip_late := mg_regs.sv
GAP_EDIT_clip_late := -e 's/^\( *\)assign count_capture = .*;/&\n\1logic capture_late;\n\1always_ff @(posedge clk) capture_late <= count_capture;/' \
  -e 's/(count_capture || pix_in_reset/(count_capture || capture_late || pix_in_reset/' \
  -e 's/clip_count <= snap_clip;/clip_count <= capture_late ? snap_clip : clip_count;/'
GAP_RUNS_clip_late := commit
GAP_MESSAGE_clip_late := counter probe: KNEE_COUNT

# the chroma flag of a field's last pixel dropped
GAP_FILE_last_chroma := mg_flow.sv
GAP_EDIT_last_chroma := -e "s/2'(clip_chroma_seen);/2'(clip_chroma_seen \&\& !drain_done);/"
GAP_RUNS_last_chroma := random-16
GAP_MESSAGE_last_chroma := counter probe: field .* closed with a clip count

# the staged set cleared in the first cycle of a fabric reset
GAP_FILE_early_clear := mg_regs.sv
GAP_EDIT_early_clear := -e 's/assign staged_clear = reset_age\[2\] && resetting;/assign staged_clear = resetting;/'
GAP_RUNS_early_clear := reset_fab reset_both
GAP_MESSAGE_early_clear := counter probe: a load took

# the status-clear synchronizer reset by the pixel reset
GAP_FILE_reset_sync := mg_flow.sv
GAP_EDIT_reset_sync := -e '/u_sync_status_clear (/,/);/ s/\.rst_n(1.b1)/.rst_n(rst_n)/'
GAP_RUNS_reset_sync := reset_pix
GAP_MESSAGE_reset_sync := counter probe: the status-clear synchronizer

# the fabric reset synchronizer reset by the pixel reset
GAP_FILE_reset_fab_sync := mg_flow.sv
GAP_EDIT_reset_fab_sync := -e '/u_sync_fab_reset (/,/);/ s/\.rst_n(1.b1)/.rst_n(rst_n)/'
GAP_RUNS_reset_fab_sync := reset_pix
GAP_MESSAGE_reset_fab_sync := counter probe: the fabric reset synchronizer

# RECHECK_COUNT's snapshot cleared to 32 by a long pixel reset
GAP_FILE_snapshot_clear := mg_flow.sv
GAP_EDIT_snapshot_clear := -e "s/snap_recheck <= 24'd0;/snap_recheck <= 24'd32;/"
GAP_RUNS_snapshot_clear := idle
GAP_MESSAGE_snapshot_clear := counter probe: the snapshot was cleared

# the chroma write clock left running while a line start waits for its slot
GAP_FILE_held_write := mg_line_store.sv
GAP_EDIT_held_write := -e 's/assign input_held = input_line_q & ~pending_q & ~free_input;/assign input_held = input_line_q \& pending_q \& ~free_input;/'
GAP_RUNS_held_write := workload
GAP_MESSAGE_held_write := counter probe: the chroma write clock ran

# the decimation window clocked on every advance
GAP_FILE_window_open := mg_decimate.sv
GAP_EDIT_window_open := -e 's/assign window_enable = advance & (in_valid | (|ahead_valid) | center_valid);/assign window_enable = advance \& (1'"'"'b1 | center_valid);/'
GAP_RUNS_window_open := idle
GAP_MESSAGE_window_open := counter probe: the decimation window was clocked

# vin_y_ready's flop set by the pixel reset, which the AND gate with
# rst_pix_n hides at the port until the release
GAP_FILE_ready_reset := mg_flow.sv
GAP_EDIT_ready_reset := -e "0,/vin_y_ready <= 1'b0;/s//vin_y_ready <= 1'b1;/"
GAP_RUNS_ready_reset := reset_pix
GAP_MESSAGE_ready_reset := counter probe: a ready or vout_valid flop is not clear

# $(1) fault
define gap_fault
rm -rf $(GAP_BAD)/$(1); mkdir -p $(GAP_BAD)/$(1)
cp $(RTL_FILES) $(GAP_BAD)/$(1)/
sed -i $(GAP_EDIT_$(1)) $(GAP_BAD)/$(1)/$(GAP_FILE_$(1))
! cmp -s rtl/$(GAP_FILE_$(1)) $(GAP_BAD)/$(1)/$(GAP_FILE_$(1))
! ( $(call gap_runs,$(addprefix $(GAP_BAD)/$(1)/,$(notdir $(RTL_FILES))),$(GAP_BAD)/$(1)/runs,$(GAP_RUNS_$(1))) )
grep -h -m1 '$(GAP_MESSAGE_$(1))' $(GAP_BAD)/$(1)/runs/*.log
@echo "the counter probes reject the fault $(1), as they must"

endef

check-gap-bench-fails:
	@$(period_given)
	$(foreach fault,$(GAP_FAULTS),$(call gap_fault,$(fault)))
