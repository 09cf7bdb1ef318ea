# RE-CHECK SKIP RULE
# The skip test of the re-check's vector stage, the ratio stage on every
# reachable excursion and headroom, and the skipped neighbour against
# release 4.1's re-check.
RECHECK_DIR := build/recheck
RECHECK_BASE ?= 53e5022
RECHECK_UNIT := rtl/mg_pkg.sv rtl/mg_clock_gate.sv rtl/mg_reciprocal.sv
RECHECK_CELLS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

.PHONY: check-recheck-skip-test check-recheck-skip-test-fails check-recheck-ratio-sweep check-recheck-ratio-sweep-fails \
  check-recheck-neighbour check-recheck-neighbour-fails

# SKIP TEST PROOF
# A SAT proof over every C, y, GAMUT_LOW and GAMUT_HIGH that the early test
# equals h >= a on the excursion and headroom that the stage registers. Only
# the vector stage's module is elaborated, so the clock gate cell needs no model.
# $(1) re-check RTL, $(2) log
recheck_prove = yosys -p "read_slang --top recheck_skip_proof $(RECHECK_UNIT) $(1) tests/recheck/skip_test_proof.sv; \
  hierarchy -top recheck_skip_proof; prep; flatten; chformal -lower; select -assert-count 1 t:\$$assert; \
  sat -prove-asserts -verify -show-inputs" > $(2) 2>&1

check-recheck-skip-test:
	mkdir -p $(RECHECK_DIR)
	$(call recheck_prove,rtl/mg_recheck.sv,$(RECHECK_DIR)/skip_test.log) || { grep -A6 'model found' $(RECHECK_DIR)/skip_test.log; tail -3 $(RECHECK_DIR)/skip_test.log; exit 1; }
	grep 'SAT proof finished' $(RECHECK_DIR)/skip_test.log

# Without the term for a headroom of 2047 and more, the test misses every
# component whose clamped headroom covers a large excursion.
check-recheck-skip-test-fails:
	mkdir -p $(RECHECK_DIR)
	sed 's/ | (headroom_high > 13.sd2046);$$/;/' rtl/mg_recheck.sv > $(RECHECK_DIR)/skip_unclamped.sv
	! cmp -s rtl/mg_recheck.sv $(RECHECK_DIR)/skip_unclamped.sv
	! $(call recheck_prove,$(RECHECK_DIR)/skip_unclamped.sv,$(RECHECK_DIR)/skip_unclamped.log)
	grep -A6 'model found: FAIL' $(RECHECK_DIR)/skip_unclamped.log
	@echo "the proof rejects the test without the headroom clamp, as it must"

# RATIO SWEEP
# $(1) re-check RTL, $(2) log
recheck_sweep = $(call sim_run,recheck_ratio_sweep_tb) $(RECHECK_CELLS) model/mg_model_pkg.sv $(RECHECK_UNIT) $(1) \
  tests/recheck/ratio_sweep_tb.sv > $(2) 2>&1 && [ "$$(grep -c '^RATIO SWEEP PASS' $(2))" = 1 ]

check-recheck-ratio-sweep:
	mkdir -p $(RECHECK_DIR)
	$(call recheck_sweep,rtl/mg_recheck.sv,$(RECHECK_DIR)/ratio_sweep.log) || { grep -m5 'ERROR\|RATIO' $(RECHECK_DIR)/ratio_sweep.log; exit 1; }
	grep '^RATIO SWEEP' $(RECHECK_DIR)/ratio_sweep.log

# The skip flag left out of the ratio stage's saturation.
check-recheck-ratio-sweep-fails:
	mkdir -p $(RECHECK_DIR)
	sed 's/if (recip_skip\[c\] || ratio_shifted/if (ratio_shifted/' rtl/mg_recheck.sv > $(RECHECK_DIR)/ratio_unsaturated.sv
	! cmp -s rtl/mg_recheck.sv $(RECHECK_DIR)/ratio_unsaturated.sv
	! ( $(call recheck_sweep,$(RECHECK_DIR)/ratio_unsaturated.sv,$(RECHECK_DIR)/ratio_unsaturated.log) )
	grep -m3 'ERROR' $(RECHECK_DIR)/ratio_unsaturated.log
	@echo "the sweep rejects the ratio stage without the skip flag, as it must"

# SKIPPED NEIGHBOUR
# Pixel 2 out of gamut and pixels 3 to 5 skipped, then random lines, each
# output in every cycle against release 4.1's re-check.
RECHECK_NEIGHBOUR_SEEDS ?= 1 2 3

$(RECHECK_DIR)/mg_recheck_release.sv: FORCE
	mkdir -p $(@D)
	git show $(RECHECK_BASE):rtl/mg_recheck.sv | sed 's/^module mg_recheck (/module mg_recheck_release (/' > $@
	grep -q '^module mg_recheck_release (' $@

# $(1) re-check RTL, $(2) log prefix
recheck_neighbour = status=0; for seed in $(RECHECK_NEIGHBOUR_SEEDS); do \
  $(call sim_run,recheck_neighbour_tb) $(RECHECK_CELLS) $(RECHECK_UNIT) $(1) $(RECHECK_DIR)/mg_recheck_release.sv \
    tests/recheck/neighbour_tb.sv +seed=$$seed > $(2)_$$seed.log 2>&1 || status=1; \
  grep -h '^NEIGHBOUR' $(2)_$$seed.log; grep -m3 'ERROR' $(2)_$$seed.log; \
  grep -q '^NEIGHBOUR PASS' $(2)_$$seed.log || status=1; \
done; exit $$status

check-recheck-neighbour: $(RECHECK_DIR)/mg_recheck_release.sv
	$(call recheck_neighbour,rtl/mg_recheck.sv,$(RECHECK_DIR)/neighbour)

# The ratio registers held while all three components skip, so that the
# odd neighbour keeps the ratio of the pixel before it.
check-recheck-neighbour-fails: $(RECHECK_DIR)/mg_recheck_release.sv
	sed 's/u_gate_ratio (.clk(clk), .enable(advance & stage_valid\[8\])/u_gate_ratio (.clk(clk), .enable(advance \& stage_valid[8] \& ~(\&recip_skip))/' \
	  rtl/mg_recheck.sv > $(RECHECK_DIR)/neighbour_held.sv
	! cmp -s rtl/mg_recheck.sv $(RECHECK_DIR)/neighbour_held.sv
	! ( $(call recheck_neighbour,$(RECHECK_DIR)/neighbour_held.sv,$(RECHECK_DIR)/neighbour_held) )
	@echo "the comparison rejects held ratio registers, as it must"

# SKIP GATE PROBE
# The locked bench with the skip gate checker bound into the re-check, on
# the gamut run.
RECHECK_PROBE_BENCH := model/mg_model_pkg.sv tb/mg_tb_pkg.sv tb/mugwort_gl_tb.sv tb/mg_recheck_skip_probes.sv
RECHECK_PROBE_TEST ?= gamut

# $(1) RTL files, $(2) log
recheck_probe = $(call sim_run,mugwort_gl_tb) $(SIM_MODELS) $(1) $(RECHECK_PROBE_BENCH) \
  +test=$(RECHECK_PROBE_TEST) +recheck_skip_probes +period_ns=6.734 > $(2) 2>&1 \
  && grep -q '^BENCH PASS' $(2) && grep -q 'components skipped' $(2)

.PHONY: check-recheck-skip-probe check-recheck-skip-probe-fails

check-recheck-skip-probe:
	mkdir -p $(RECHECK_DIR)
	$(call recheck_probe,$(RTL_FILES),$(RECHECK_DIR)/skip_probe.log) || { grep -m5 'ERROR\|BENCH' $(RECHECK_DIR)/skip_probe.log; exit 1; }
	grep 'components skipped' $(RECHECK_DIR)/skip_probe.log | tail -1

# The vector stage's lane gates left open on skipped components, which no
# output of the design shows.
check-recheck-skip-probe-fails:
	mkdir -p $(RECHECK_DIR)/open_gates
	sed 's/\.enable(advance & stage_valid\[6\] & ~skip_next\[c\])/.enable(advance \& stage_valid[6])/' rtl/mg_recheck.sv > $(RECHECK_DIR)/open_gates/mg_recheck.sv
	! cmp -s rtl/mg_recheck.sv $(RECHECK_DIR)/open_gates/mg_recheck.sv
	! ( $(call recheck_probe,$(subst rtl/mg_recheck.sv,$(RECHECK_DIR)/open_gates/mg_recheck.sv,$(RTL_FILES)),$(RECHECK_DIR)/open_gates.log) )
	grep -m3 'skip probe' $(RECHECK_DIR)/open_gates.log
	@echo "the probe rejects open vector gates, as it must"
