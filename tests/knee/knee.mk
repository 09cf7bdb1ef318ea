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

# KNEE SKIP PROBES
# The testbench with tb/mg_knee_skip_probes.sv bound into the knee and into
# its clock gate cells, which holds each skip gate to the model's decision.
# Each run must end in BENCH PASS with both checkers reporting in and the
# count printed.
KNEE_PROBE_DIR := build/knee_probes
KNEE_PROBE_BENCH := model/mg_model_pkg.sv tb/mg_tb_pkg.sv tb/mugwort_gl_tb.sv tb/mg_knee_skip_probes.sv
KNEE_PROBE_RUNS := gamut workload commit reset_pix idle random-1

.PHONY: check-knee-skip-probes check-knee-skip-probes-fails

# $(1) RTL files, $(2) folder of the logs, $(3) runs
knee_probe_runs = mkdir -p $(2); failed=0; for run in $(3); do \
  case $$run in *-*) args="+test=$${run%-*} +seed=$${run\#\#*-}" ;; *) args="+test=$$run" ;; esac; \
  log=$(2)/$$run.log; \
  if $(call sim_run,mugwort_gl_tb) $(SIM_MODELS) $(1) $(KNEE_PROBE_BENCH) $$args +knee_skip_probes +period_ns=$(PIX_PERIOD_NS) \
      > $$log 2>&1 && grep -q '^BENCH PASS$$' $$log && grep -q '^knee skip probes: skip gates checked in ' $$log \
      && grep -q '^knee skip probes: skip gate cells checked in ' $$log \
      && grep -q '^knee skip probes: .* components skipped' $$log; then \
    echo "$$run PASS: $$(grep -m1 'components skipped' $$log)"; \
  else \
    echo "$$run FAIL"; grep -m3 -E 'knee skip probe:|^ERROR|BENCH FAIL' $$log; failed=1; \
  fi; \
done; exit $$failed

check-knee-skip-probes:
	@$(period_given)
	$(call knee_probe_runs,$(RTL_FILES),$(KNEE_PROBE_DIR)/good,$(KNEE_PROBE_RUNS))

# Two copies of the RTL, one whose operand gates ignore the skip flag and one
# whose reciprocal gates open on bubbles. Neither changes an output, so the
# locked bench passes both, and the probe must reject each.
KNEE_PROBE_BAD := $(KNEE_PROBE_DIR)/bad
KNEE_PROBE_FAULTS := operand_open bubble_open
KNEE_PROBE_EDIT_operand_open := 's/operand_enable\[c\] = advance & in_valid & ~skip_next\[c\];/operand_enable[c] = advance \& in_valid;/'
KNEE_PROBE_RUNS_operand_open := gamut
KNEE_PROBE_MESSAGE_operand_open := knee skip probe: operand gates .* where the model skips
KNEE_PROBE_EDIT_bubble_open := 's/assign reciprocal_enable = {3{advance & stage_valid\[1\]}} & ~vector_skip;/assign reciprocal_enable = {3{advance}} \& ~vector_skip;/'
KNEE_PROBE_RUNS_bubble_open := workload
KNEE_PROBE_MESSAGE_bubble_open := knee skip probe: reciprocal gates .* open without an advancing pixel

# $(1) fault
define knee_probe_fault
rm -rf $(KNEE_PROBE_BAD)/$(1); mkdir -p $(KNEE_PROBE_BAD)/$(1)
cp $(RTL_FILES) $(KNEE_PROBE_BAD)/$(1)/
sed -i $(KNEE_PROBE_EDIT_$(1)) $(KNEE_PROBE_BAD)/$(1)/mg_knee.sv
! cmp -s rtl/mg_knee.sv $(KNEE_PROBE_BAD)/$(1)/mg_knee.sv
! ( $(call knee_probe_runs,$(addprefix $(KNEE_PROBE_BAD)/$(1)/,$(notdir $(RTL_FILES))),$(KNEE_PROBE_BAD)/$(1)/runs,$(KNEE_PROBE_RUNS_$(1))) )
grep -h -m1 '$(KNEE_PROBE_MESSAGE_$(1))' $(KNEE_PROBE_BAD)/$(1)/runs/*.log
@echo "the knee skip probe rejects the fault $(1), as it must"

endef

check-knee-skip-probes-fails:
	@$(period_given)
	$(foreach fault,$(KNEE_PROBE_FAULTS),$(call knee_probe_fault,$(fault)))
