# BENCH AGAINST RELEASE 4.3
# Release 4.3.1 keeps release 4.3's design and strengthens its main bench.
# The bench may only gain lines, its runs must drive and see the same
# ports as release 4.3's bench did, and no mutant that release 4.3's
# bench caught may survive it.
BENCH_BASE ?= 0592af3
BENCH_FILES := tb/mg_tb_pkg.sv tb/mugwort_gl_tb.sv
BENCH_COMPARE_DIR := $(CHECKS_DIR)/bench_compare

.PHONY: check-bench-insertions check-bench-insertions-fails

# $(1) folder
define bench_base_copy
mkdir -p $(1)
for file in $(BENCH_FILES); do git show $(BENCH_BASE):$$file > $(1)/$$(basename $$file) || exit 1; done
endef

# INSERTIONS ONLY
check-bench-insertions:
	$(call bench_base_copy,$(BENCH_COMPARE_DIR)/base)
	@echo "bench against $(BENCH_BASE)"
	python3 scripts/bench_insertions.py $(foreach file,$(BENCH_FILES),$(BENCH_COMPARE_DIR)/base/$(notdir $(file)) $(file))

# A copy with one more line must pass. One with the clock phase changed and
# one without a register address must fail, each naming its line.
check-bench-insertions-fails:
	$(call bench_base_copy,$(BENCH_COMPARE_DIR)/base)
	mkdir -p $(BENCH_COMPARE_DIR)/doctored
	sed '/^  \/\/ VERDICT$$/i\  // one more line' tb/mugwort_gl_tb.sv > $(BENCH_COMPARE_DIR)/doctored/inserted.sv
	sed 's/FAB_PHASE_NS = 3\.1;/FAB_PHASE_NS = 3.2;/' tb/mugwort_gl_tb.sv > $(BENCH_COMPARE_DIR)/doctored/changed.sv
	sed "/^  localparam int ADDR_PARAMS = 'h00C;$$/d" tb/mg_tb_pkg.sv > $(BENCH_COMPARE_DIR)/doctored/deleted.sv
	! cmp -s tb/mugwort_gl_tb.sv $(BENCH_COMPARE_DIR)/doctored/inserted.sv
	! cmp -s tb/mugwort_gl_tb.sv $(BENCH_COMPARE_DIR)/doctored/changed.sv
	! cmp -s tb/mg_tb_pkg.sv $(BENCH_COMPARE_DIR)/doctored/deleted.sv
	python3 scripts/bench_insertions.py $(BENCH_COMPARE_DIR)/base/mugwort_gl_tb.sv $(BENCH_COMPARE_DIR)/doctored/inserted.sv
	! python3 scripts/bench_insertions.py $(BENCH_COMPARE_DIR)/base/mugwort_gl_tb.sv $(BENCH_COMPARE_DIR)/doctored/changed.sv \
	  > $(BENCH_COMPARE_DIR)/doctored/changed.log
	cat $(BENCH_COMPARE_DIR)/doctored/changed.log
	grep -q '^  line [0-9]* changed:   localparam real FAB_PHASE_NS = 3.1;$$' $(BENCH_COMPARE_DIR)/doctored/changed.log
	! python3 scripts/bench_insertions.py $(BENCH_COMPARE_DIR)/base/mg_tb_pkg.sv $(BENCH_COMPARE_DIR)/doctored/deleted.sv \
	  > $(BENCH_COMPARE_DIR)/doctored/deleted.log
	cat $(BENCH_COMPARE_DIR)/doctored/deleted.log
	grep -q "^  line 10 removed:   localparam int ADDR_PARAMS = 'h00C;$$" $(BENCH_COMPARE_DIR)/doctored/deleted.log
	@echo "the insertion check rejects the changed and the deleted line, as it must"
