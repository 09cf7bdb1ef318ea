# BENCH AGAINST RELEASE 4.3
# Release 4.3.1 keeps release 4.3's design and strengthens its main bench.
# The bench may only gain lines, its runs must drive and see the same
# ports as release 4.3's bench did, and no mutant that release 4.3's
# bench caught may survive it.
BENCH_BASE ?= 0592af3
BENCH_FILES := tb/mg_tb_pkg.sv tb/mugwort_gl_tb.sv
BENCH_COMPARE_DIR := $(CHECKS_DIR)/bench_compare

.PHONY: check-bench-insertions check-bench-insertions-fails port-traces check-port-traces check-port-traces-fails \
  check-mutants-kept check-mutants-kept-fails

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

# PORT TRACES
# Every bench run of the design file, with the pixel period last as sign-off
# gives it, on the bench of BENCH_BASE and on the bench of TRACE_NEW_BENCH,
# with the bench nets at the ports of dut dumped. Up to four simulations run
# at a time, each on one thread.
TRACE_DIR := $(BENCH_COMPARE_DIR)/traces
TRACE_NEW_BENCH ?= $(BENCH_FILES)
TRACE_HOST ?= test=gamut
TRACE_MODULE := tests/traces/port_trace.sv
TRACE_INPUTS = $(RTL_FILES) model/mg_model_pkg.sv $(TRACE_MODULE) $(TRACE_NEW_BENCH) $(wildcard tests/cases/*)

port-traces: CHECK_THREADS = 1
port-traces: SIM_BUILD_THREADS = 1

# $(1) side
trace_sim = $(call sim_run,mugwort_gl_tb) $(SIM_MODELS) $(RTL_FILES) model/mg_model_pkg.sv \
  $(TRACE_DIR)/$(1)/mg_tb_pkg.sv $(TRACE_DIR)/$(1)/mugwort_gl_tb.sv $(TRACE_MODULE)

port-traces:
	@$(period_given)
	rm -rf $(TRACE_DIR)
	$(call bench_base_copy,$(TRACE_DIR)/base)
	mkdir -p $(TRACE_DIR)/new $(TRACE_DIR)/jobs
	cp $(TRACE_NEW_BENCH) $(TRACE_DIR)/new/
	test -f $(TRACE_DIR)/new/mg_tb_pkg.sv && test -f $(TRACE_DIR)/new/mugwort_gl_tb.sv
	{ git rev-parse --verify $(BENCH_BASE)^{commit} && sha256sum $(TRACE_INPUTS); } > $(TRACE_DIR)/inputs.txt
	python3 -c 'import json, sys; runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
	  print("number\tname\tplusargs"); \
	  [print("%02d\t%s\t%s" % (k + 1, ",".join(word.lstrip("+") for word in run.split()), run)) for k, run in enumerate(runs)]' \
	  $(DESIGN_FILE) > $(TRACE_DIR)/runs.tsv
	while IFS=$$'\t' read -r number name plusargs; do \
	  for side in base new; do \
	    run=$(TRACE_DIR)/$$side/run$$number; \
	    echo "$(call trace_sim,$$side) +port_trace=$$run.vcd $$plusargs +period_ns=$(PIX_PERIOD_NS) > $$run.log 2>&1; echo \$$? > $$run.status" \
	      > $(TRACE_DIR)/jobs/$$number-$$side.sh; \
	  done; \
	done < <(tail -n +2 $(TRACE_DIR)/runs.tsv)
	start=$$(date +%s); \
	ls $(TRACE_DIR)/jobs/*.sh | xargs -P 4 -n 1 bash; \
	echo "$$(ls $(TRACE_DIR)/jobs | wc -l) simulations in $$(( $$(date +%s) - start )) s"
	grep -H . $(TRACE_DIR)/*/run*.status | grep -v ':0$$' || echo "every simulation exited 0"

# The traces must come from the inputs as they stand now.
define traces_current
test -f $(TRACE_DIR)/inputs.txt || { echo "no port traces in $(TRACE_DIR) (make port-traces)"; exit 1; }
[ "$$(head -1 $(TRACE_DIR)/inputs.txt)" = "$$(git rev-parse --verify $(BENCH_BASE)^{commit})" ] \
  || { echo "the port traces are of another base than $(BENCH_BASE)"; exit 1; }
tail -n +2 $(TRACE_DIR)/inputs.txt | sha256sum --quiet -c - || { echo "the port traces are older than their inputs"; exit 1; }
for file in $(TRACE_NEW_BENCH); do grep -q "  $$file$$" $(TRACE_DIR)/inputs.txt || { echo "the port traces are not of $$file"; exit 1; }; done
endef

check-port-traces:
	$(traces_current)
	python3 scripts/compare_traces.py $(TRACE_DIR)/runs.tsv $(TRACE_DIR)/base $(TRACE_DIR)/new $(TRACE_HOST) \
	  $(BENCH_COMPARE_DIR)/port_traces.txt

# Three doctored copies of the new side, each in a folder of links to the
# real traces but for the file it changes: a value flipped in the idle run,
# a value flipped in the host run well before the cut, and the host's log
# without its saturation line.
DOCTORED_TRACES := $(BENCH_COMPARE_DIR)/doctored_traces

# $(1) name, $(2) run number, $(3) file suffix, $(4) command from the real file on stdin to the doctored one on stdout
define doctored_side
rm -rf $(DOCTORED_TRACES)/$(1); mkdir -p $(DOCTORED_TRACES)/$(1)
ln -s $(abspath $(TRACE_DIR)/base) $(DOCTORED_TRACES)/$(1)/base
mkdir $(DOCTORED_TRACES)/$(1)/new
for file in $(TRACE_DIR)/new/*; do ln -s $(abspath $(TRACE_DIR))/new/$$(basename $$file) $(DOCTORED_TRACES)/$(1)/new/; done
rm $(DOCTORED_TRACES)/$(1)/new/run$(2).$(3)
$(4) < $(TRACE_DIR)/new/run$(2).$(3) > $(DOCTORED_TRACES)/$(1)/new/run$(2).$(3)
! cmp -s $(TRACE_DIR)/new/run$(2).$(3) $(DOCTORED_TRACES)/$(1)/new/run$(2).$(3)
! python3 scripts/compare_traces.py $(TRACE_DIR)/runs.tsv $(DOCTORED_TRACES)/$(1)/base $(DOCTORED_TRACES)/$(1)/new $(TRACE_HOST) \
  $(DOCTORED_TRACES)/$(1)/port_traces.txt > $(DOCTORED_TRACES)/$(1)/compare.log
cat $(DOCTORED_TRACES)/$(1)/port_traces.txt
awk '/^PORT TRACES FAIL: / { found = ($$4 == $$6 - 1) } END { exit !found }' $(DOCTORED_TRACES)/$(1)/port_traces.txt
endef
trace_number = $(shell awk -F'\t' '$$2 == "$(1)" { print $$1 }' $(TRACE_DIR)/runs.tsv)
flip_value = awk '/^\$$enddefinitions/ { body = 1 } body && /^[01][^ ]/ && ++count == $(1) { $$0 = ($$0 ~ /^0/ ? "1" : "0") substr($$0, 2) } { print }'

check-port-traces-fails:
	$(traces_current)
	$(call doctored_side,idle,$(call trace_number,test=idle),vcd,$(call flip_value,20000))
	grep -Eq '^test=idle .* [0-9.]+ ns [a-z_]+: [01] in the base, [01] in the new bench +FAIL$$' $(DOCTORED_TRACES)/idle/port_traces.txt
	$(call doctored_side,host,$(call trace_number,$(TRACE_HOST)),vcd,$(call flip_value,20000))
	grep -Eq '^$(TRACE_HOST) .* [0-9.]+ ns [a-z_]+: [01] in the base, [01] in the new bench +FAIL$$' $(DOCTORED_TRACES)/host/port_traces.txt
	$(call doctored_side,uncut,$(call trace_number,$(TRACE_HOST)),log,grep -v '^saturation fields start at ')
	grep -Eq "^$(TRACE_HOST) .* cannot run: the host's new log has 0 saturation lines, not one +FAIL$$" \
	  $(DOCTORED_TRACES)/uncut/port_traces.txt
	@echo "the trace comparison rejects a flipped value in the idle run and before the cut, and a missing cut, as it must"

# MUTANTS KEPT
# Release 4.3's mutant table is that of its release run, which counts the
# main bench alone, so MUTANTS_AFTER must come from a release run too.
MUTANTS_BEFORE := runs/mutants-4.3.csv
MUTANTS_AFTER ?= build/signoff/release/mutants/mutants.csv

check-mutants-kept:
	python3 scripts/mutants_kept.py $(MUTANTS_BEFORE) $(MUTANTS_AFTER)

# The first caught mutant turned survivor, and the change texts of the draw
# over all modules moved on by one row, as another draw would give them.
check-mutants-kept-fails:
	mkdir -p $(BENCH_COMPARE_DIR)/mutants
	sed -E '0,/^([0-9]+),([a-z]+),caught,[^,"]*,/s//\1,\2,survived,,/' $(MUTANTS_BEFORE) > $(BENCH_COMPARE_DIR)/mutants/lost.csv
	! cmp -s $(MUTANTS_BEFORE) $(BENCH_COMPARE_DIR)/mutants/lost.csv
	! python3 scripts/mutants_kept.py $(MUTANTS_BEFORE) $(BENCH_COMPARE_DIR)/mutants/lost.csv > $(BENCH_COMPARE_DIR)/mutants/lost.log
	cat $(BENCH_COMPARE_DIR)/mutants/lost.log
	grep -q '^moved: [0-9]* caught -> survived$$' $(BENCH_COMPARE_DIR)/mutants/lost.log
	python3 -c 'import csv, sys; rows = list(csv.reader(open(sys.argv[1], newline=""))); \
	  chosen = [row for row in rows[1:] if row[1] == "all"]; changes = [row[4] for row in chosen]; \
	  [row.__setitem__(4, change) for row, change in zip(chosen, changes[1:] + changes[:1])]; \
	  csv.writer(open(sys.argv[2], "w", newline=""), lineterminator="\n").writerows(rows)' \
	  $(MUTANTS_BEFORE) $(BENCH_COMPARE_DIR)/mutants/redrawn.csv
	! python3 scripts/mutants_kept.py $(MUTANTS_BEFORE) $(BENCH_COMPARE_DIR)/mutants/redrawn.csv > $(BENCH_COMPARE_DIR)/mutants/redrawn.log
	cat $(BENCH_COMPARE_DIR)/mutants/redrawn.log
	grep -q '^the tables are not of the same draw:$$' $(BENCH_COMPARE_DIR)/mutants/redrawn.log
	@echo "the mutant comparison rejects a lost catch and another draw, as it must"

# SATURATION FIELDS ON PLANTED COPIES
# The gamut run on a copy of the RTL for each saturation_limits row of the
# miter's plant table, and on the RTL itself. Each planted run must end
# BENCH FAIL, with its first mismatch after the saturation fields start,
# and the unplanted run must pass.
SATURATION_DIR := $(BENCH_COMPARE_DIR)/saturation
saturation_sim = $(call sim_run,mugwort_gl_tb) $(SIM_MODELS) $(1) model/mg_model_pkg.sv $(BENCH_FILES) \
  +test=gamut +period_ns=$(PIX_PERIOD_NS)

check-saturation-fields-fails: CHECK_THREADS = 1
check-saturation-fields-fails: SIM_BUILD_THREADS = 1

check-saturation-fields-fails:
	@$(period_given)
	rm -rf $(SATURATION_DIR); mkdir -p $(SATURATION_DIR)
	$(call saturation_sim,$(RTL_FILES)) > $(SATURATION_DIR)/plain.log 2>&1 || true
	tail -1 $(SATURATION_DIR)/plain.log | grep -qx 'BENCH PASS' || { echo "the gamut run fails on the RTL itself"; exit 1; }
	rows=0; status=0; \
	while IFS=$$'\t' read -r segment file expression description; do \
	  [ "$$segment" = saturation_limits ] || continue; \
	  rows=$$((rows + 1)); folder=$(SATURATION_DIR)/$$rows; \
	  mkdir -p $$folder/rtl; cp $(RTL_FILES) $$folder/rtl/; \
	  sed -i -e "$$expression" $$folder/$$file || { echo "plant $$rows: sed failed"; status=1; continue; }; \
	  if cmp -s $$file $$folder/$$file; then echo "plant $$rows: the expression leaves $$file unchanged"; status=1; continue; fi; \
	  $(call saturation_sim,$(addprefix $$folder/,$(RTL_FILES))) > $$folder/gamut.log 2>&1; \
	  start=$$(sed -n 's/^saturation fields start at \([0-9.]*\) ns$$/\1/p' $$folder/gamut.log); \
	  first=$$(sed -n 's/^ERROR at \([0-9.]*\) ns:.*/\1/p' $$folder/gamut.log | head -1); \
	  if [ -z "$$start" ] || [ -z "$$first" ] || ! grep -q '^BENCH FAIL' $$folder/gamut.log; then \
	    echo "plant $$rows ($$description): the gamut run does not fail in the saturation fields"; status=1; \
	  elif python3 -c 'import sys; sys.exit(not float(sys.argv[1]) > float(sys.argv[2]))' $$first $$start; then \
	    echo "plant $$rows ($$description): first mismatch at $$first ns, fields from $$start ns, as it must"; \
	  else \
	    echo "plant $$rows ($$description): first mismatch at $$first ns, before the fields start at $$start ns"; status=1; \
	  fi; \
	done < $(MITER_PLANTS); \
	if [ $$rows -ne 2 ]; then echo "$(MITER_PLANTS) has $$rows saturation_limits rows, not 2"; status=1; fi; \
	exit $$status
