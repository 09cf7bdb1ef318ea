# SKIP RULES OF THE KNEE AND THE RE-CHECK
# The model's ratio over every excursion from 0 to 2048 and every headroom
# from 0 to 2047: monotone in the headroom, at least 4096 where h >= a and
# exactly 8191 where h >= 2a. Each rule must reach its closed-form count of
# points, and the run must end in SKIP RULES PASS.
SKIP_DIR := build/skip
SKIP_RULES_FILES := rtl/mg_pkg.sv model/mg_model_pkg.sv tests/skip/skip_rules_tb.sv

.PHONY: check-skip-rules check-skip-rules-fails
check-skip-rules check-skip-rules-fails: CHECK_THREADS = 1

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
