# FIELD-START WAIT
# Back-to-back fields on the RTL at both pixel periods, each run with
# clk_fab and clk_pix at phases drawn from its seed. Every field-start wait
# must equal the edge model's, lie within the bounds derived for its
# period, and leave the stated margin to the locked bench's allowance
# (latency plus READY_SLACK, 66 cycles at 11 taps).
TRANSFER_DIR ?= build/transfer
TRANSFER_BENCH := model/mg_model_pkg.sv tb/mg_tb_pkg.sv tests/transfer/transfer_tb.sv
TRANSFER_PERIODS := 8.333 6.734
TRANSFER_SEEDS ?= $(shell seq 1 20)

# least wait, most wait and margin, in clk_pix cycles
TRANSFER_BOUNDS_8.333 := 57 60 6
TRANSFER_BOUNDS_6.734 := 58 63 3

transfer_limits = +wait_min=$(word 1,$(TRANSFER_BOUNDS_$(1))) +wait_max=$(word 2,$(TRANSFER_BOUNDS_$(1))) \
  +margin=$(word 3,$(TRANSFER_BOUNDS_$(1)))

.PHONY: check-transfer-margin check-transfer-margin-fails

# $(1) RTL files, $(2) folder of the logs, $(3) period, $(4) seeds. Each run
# must end in TRANSFER PASS. The last line sums up the period.
transfer_runs = rm -rf $(2); mkdir -p $(2); failed=0; for seed in $(4); do \
  log=$(2)/seed-$$seed.log; \
  if $(call sim_run,transfer_tb) $(SIM_MODELS) $(1) $(TRANSFER_BENCH) +period_ns=$(3) +seed=$$seed \
      $(call transfer_limits,$(3)) > $$log 2>&1 && [ "$$(tail -1 $$log)" = "TRANSFER PASS" ]; then :; else \
    echo "$(3) ns seed $$seed FAIL"; grep -m2 -E 'outside the derived|stated margin|edge model|no end|OKAY' $$log; failed=1; \
  fi; \
done; \
awk -v period=$(3) -v bounds="$(TRANSFER_BOUNDS_$(3))" '/^TRANSFER starts/ { \
    runs++; starts += $$3; split($$5, wait, /\.\./); split($$7, low, /\.\./); allowance = $$13; \
    if (runs == 1 || wait[1] < least) least = wait[1]; if (runs == 1 || wait[2] > most) most = wait[2]; \
    if (runs == 1 || low[1] < low_least) low_least = low[1]; if (runs == 1 || low[2] > low_most) low_most = low[2] } \
  END { split(bounds, bound, " "); if (runs == 0) { printf "%s ns: no run reached its end\n", period; exit } \
    printf "%s ns: %d runs, %d field starts, wait %d..%d cycles (derived %d..%d), ready low %d..%d, margin %d to %d (stated %d)\n", \
      period, runs, starts, least, most, bound[1], bound[2], low_least, low_most, allowance - most, allowance, bound[3] }' \
  $(2)/seed-*.log; \
exit $$failed

# $(1) period
define transfer_period
@$(call transfer_runs,$(RTL_FILES),$(TRANSFER_DIR)/$(1),$(1),$(TRANSFER_SEEDS))

endef

check-transfer-margin:
	$(foreach period,$(TRANSFER_PERIODS),$(call transfer_period,$(period)))

# PLANTED FAULT
# A copy of the RTL with a third stage in the pixel side's acknowledge
# synchronizer. Its runs must fail at both periods. At 6.734 ns some waits
# pass the bound and the margin. At 8.333 ns the clk_fab quantization takes
# up part of the extra delay, the waits stay within 57 to 60 cycles, and
# only the edge model catches the fault.
TRANSFER_BAD := $(TRANSFER_DIR)/bad
TRANSFER_EDIT := -e 's/^\( *\)mg_sync u_sync_count_ack (/\1logic count_ack_early;\n\n\1always_ff @(posedge clk or negedge rst_n) begin\n\1  if (!rst_n) count_ack_sync <= 1'"'"'b0;\n\1  else count_ack_sync <= count_ack_early;\n\1end\n\n&/' \
  -e '/u_sync_count_ack (/,/);/ s/(count_ack_sync)/(count_ack_early)/'
TRANSFER_MESSAGES_8.333 := 'where the edge model gives'
TRANSFER_MESSAGES_6.734 := 'outside the derived bounds' 'below the stated'

# $(1) period
define transfer_fault_period
@! ( $(call transfer_runs,$(addprefix $(TRANSFER_BAD)/rtl/,$(notdir $(RTL_FILES))),$(TRANSFER_BAD)/$(1),$(1),$(TRANSFER_SEEDS)) )
@for message in $(TRANSFER_MESSAGES_$(1)); do \
  awk -v message="$$message" 'index($$0, message) { print; found = 1; exit } END { exit !found }' $(TRANSFER_BAD)/$(1)/seed-*.log \
    || { echo "no run at $(1) ns says: $$message"; exit 1; }; \
done

endef

check-transfer-margin-fails:
	rm -rf $(TRANSFER_BAD)/rtl; mkdir -p $(TRANSFER_BAD)/rtl
	cp $(RTL_FILES) $(TRANSFER_BAD)/rtl/
	sed -i $(TRANSFER_EDIT) $(TRANSFER_BAD)/rtl/mg_flow.sv
	! cmp -s rtl/mg_flow.sv $(TRANSFER_BAD)/rtl/mg_flow.sv
	$(foreach period,$(TRANSFER_PERIODS),$(call transfer_fault_period,$(period)))
	@echo "the field-start wait check rejects the third acknowledge stage, as it must"
