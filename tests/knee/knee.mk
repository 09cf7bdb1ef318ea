# KNEE SKIP TEST
# The knee alone in the simulator, on every pair of excursion and headroom
# that stage 1 can register. The early skip flag must equal h >= 2a on the
# registered vector_a and vector_h, and the unskipped ratio of every
# component that passes must reach 16382.
KNEE_DIR := build/knee
KNEE_RTL := rtl/mg_pkg.sv rtl/mg_clock_gate.sv rtl/mg_reciprocal.sv rtl/mg_knee.sv
KNEE_CELLS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

.PHONY: check-knee-skip-test check-knee-skip-test-fails

# $(1) RTL files, $(2) log, $(3) plusargs
knee_sweep = mkdir -p $(dir $(2)); $(call sim_run,knee_skip_sweep_tb) $(KNEE_CELLS) $(1) tests/knee/knee_skip_sweep_tb.sv $(3) \
  > $(2) 2>&1; status=$$?; grep '^SWEEP' $(2) || tail -5 $(2); \
  test $$status -eq 0 && grep -q '^SWEEP PASS$$' $(2) && grep -q '^SWEEP .* every (a, h) .* registered$$' $(2)

check-knee-skip-test:
	$(call knee_sweep,$(KNEE_RTL),$(KNEE_DIR)/sweep.log)

# A copy of the knee whose early test leaves out the bound on C - y, and so
# skips where the headroom clamp at 2047 or the saturation decides, must
# fail the flag check. The sweep with the rule loosened to h >= 2a - 1 must
# fail the ratio check.
check-knee-skip-test-fails:
	mkdir -p $(KNEE_DIR)/planted
	cp $(KNEE_RTL) $(KNEE_DIR)/planted/
	sed -i "s/(difference\[c\]\[12:10\] == 3'b000 && /(!difference[c][12] \&\& /" $(KNEE_DIR)/planted/mg_knee.sv
	! cmp -s rtl/mg_knee.sv $(KNEE_DIR)/planted/mg_knee.sv
	! ( $(call knee_sweep,$(addprefix $(KNEE_DIR)/planted/,$(notdir $(KNEE_RTL))),$(KNEE_DIR)/planted/sweep.log) )
	grep -q '^SWEEP FAIL early test differs' $(KNEE_DIR)/planted/sweep.log
	@echo "the sweep rejects the early test without its bound, as it must"
	! ( $(call knee_sweep,$(KNEE_RTL),$(KNEE_DIR)/loosened.log,+slack=1) )
	grep -q '^SWEEP FAIL ratio below 16382' $(KNEE_DIR)/loosened.log
	@echo "the sweep rejects the rule h >= 2a - 1, as it must"

# KNEE MINIMUM AND SQUARE
# The stage's logic in the RTL against release 4.1's, proved equal by SAT
# for every ratio up to 16382 and every knee start and span, on the scale
# and the rounded square that the stage registers.
KNEE_BASE ?= 53e5022
KNEE_MINIMUM_DIR := $(KNEE_DIR)/minimum

.PHONY: check-knee-minimum check-knee-minimum-fails

# $(1) knee RTL under test, $(2) folder
knee_minimum_proof = mkdir -p $(2) && git show $(KNEE_BASE):rtl/mg_knee.sv > $(2)/base_knee.sv \
  && python3 tests/knee/minimum_stage.py $(2)/base_knee.sv knee_minimum_base > $(2)/base.sv \
  && python3 tests/knee/minimum_stage.py $(1) knee_minimum_now > $(2)/now.sv \
  && { yosys -p "read_slang $(2)/base.sv $(2)/now.sv tests/knee/minimum_miter.sv --top knee_minimum_miter; \
  proc; flatten; opt; sat -prove differ 0 -verify" > $(2)/proof.log 2>&1; status=$$?; \
  grep -m1 -E 'SAT proof finished|proof did fail|ERROR' $(2)/proof.log || tail -5 $(2)/proof.log; \
  test $$status -eq 0 && grep -q 'SAT proof finished - no model found: SUCCESS' $(2)/proof.log; }

check-knee-minimum:
	$(call knee_minimum_proof,rtl/mg_knee.sv,$(KNEE_MINIMUM_DIR)/good)

# The clamp to the knee span taken one step late must fail the proof.
check-knee-minimum-fails:
	mkdir -p $(KNEE_MINIMUM_DIR)/planted
	sed "s/knee_excess\[c\] > 15'sd0/knee_excess[c] > 15'sd1/" rtl/mg_knee.sv > $(KNEE_MINIMUM_DIR)/planted/mg_knee.sv
	! cmp -s rtl/mg_knee.sv $(KNEE_MINIMUM_DIR)/planted/mg_knee.sv
	! ( $(call knee_minimum_proof,$(KNEE_MINIMUM_DIR)/planted/mg_knee.sv,$(KNEE_MINIMUM_DIR)/planted) )
	grep -q 'proof did fail' $(KNEE_MINIMUM_DIR)/planted/proof.log
	@echo "the proof rejects the late clamp, as it must"
