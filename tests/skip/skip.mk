# SKIP RULES OF THE KNEE AND THE RE-CHECK
# The model's ratio over every excursion from 0 to 2048 and every headroom
# from 0 to 2047: monotone in the headroom, at least 4096 where h >= a and
# exactly 8191 where h >= 2a. Each rule must reach its closed-form count of
# points, and the run must end in SKIP RULES PASS.
SKIP_DIR := build/skip
SKIP_RULES_FILES := rtl/mg_pkg.sv model/mg_model_pkg.sv tests/skip/skip_rules_tb.sv

.PHONY: check-skip-rules check-skip-rules-fails skip-counts skip-counts-fails
check-skip-rules check-skip-rules-fails skip-counts skip-counts-fails: CHECK_THREADS = 1

check-skip-rules:
	mkdir -p $(SKIP_DIR)
	$(call sim_run,skip_rules_tb) $(SKIP_RULES_FILES) > $(SKIP_DIR)/rules.log 2>&1 || { tail -12 $(SKIP_DIR)/rules.log; exit 1; }
	grep '^RULE \|^COUNTEREXAMPLE' $(SKIP_DIR)/rules.log
	[ "$$(tail -1 $(SKIP_DIR)/rules.log)" = "SKIP RULES PASS" ]

# The same sweep with the saturation rule moved to h >= 2a - 1 must fail on
# that rule and name a point that breaks it.
check-skip-rules-fails:
	mkdir -p $(SKIP_DIR)
	! $(call sim_run,skip_rules_tb) $(SKIP_RULES_FILES) +planted_rule > $(SKIP_DIR)/rules_planted.log 2>&1
	grep -q '^RULE saturation .* FAIL$$' $(SKIP_DIR)/rules_planted.log
	grep '^COUNTEREXAMPLE saturation a=[0-9]* h=[0-9]* s=[0-9]*$$' $(SKIP_DIR)/rules_planted.log
	grep -q '^SKIP RULES FAIL$$' $(SKIP_DIR)/rules_planted.log
	@echo "the sweep rejects the planted rule, as it must"

# WORKLOAD SKIP COUNTS
# The locked bench's workload run on the RTL with a probe bound into the
# bench, which reads the four queued fields and their sets and counts the
# skip rules through the model. Its line-by-line model must reproduce the
# bench's own output words and counters, or no table is written.
SKIP_SEEDS := 1 2
SKIP_BENCH := model/mg_model_pkg.sv tb/mg_tb_pkg.sv tb/mugwort_gl_tb.sv
SKIP_TABLE := runs/skip-counts.txt

# $(1) probe file, $(2) seed, $(3) log
skip_workload = $(call sim_run,mugwort_gl_tb) $(SIM_MODELS) $(RTL_FILES) $(SKIP_BENCH) $(1) \
  +test=workload +seed=$(2) +period_ns=$(PIX_PERIOD_NS) > $(3) 2>&1

skip-counts:
	@$(period_given)
	mkdir -p $(SKIP_DIR)
	for seed in $(SKIP_SEEDS); do \
	  $(call skip_workload,tests/skip/workload_skip_probe.sv,$$seed,$(SKIP_DIR)/workload_seed_$$seed.log) \
	    || { tail -8 $(SKIP_DIR)/workload_seed_$$seed.log; exit 1; }; \
	done
	python3 tests/skip/skip_counts.py $(SKIP_TABLE) $(foreach seed,$(SKIP_SEEDS),$(SKIP_DIR)/workload_seed_$(seed).log)
	cat $(SKIP_TABLE)

# A copy of the probe whose re-check ignores the odd neighbour must fail the
# comparison with the bench's expectation, and no table may come of its log.
skip-counts-fails:
	@$(period_given)
	mkdir -p $(SKIP_DIR)/planted
	sed 's/(i > 0) ? limit\[2 \* i - 1\] : UNITY/UNITY/' tests/skip/workload_skip_probe.sv > $(SKIP_DIR)/planted/workload_skip_probe.sv
	! cmp -s tests/skip/workload_skip_probe.sv $(SKIP_DIR)/planted/workload_skip_probe.sv
	! $(call skip_workload,$(SKIP_DIR)/planted/workload_skip_probe.sv,1,$(SKIP_DIR)/planted/workload_seed_1.log)
	grep '^SKIP CROSSCHECK FAIL' $(SKIP_DIR)/planted/workload_seed_1.log
	! python3 tests/skip/skip_counts.py $(SKIP_DIR)/planted/skip-counts.txt $(SKIP_DIR)/planted/workload_seed_1.log
	@echo "the workload counts reject the planted re-check, as they must"
