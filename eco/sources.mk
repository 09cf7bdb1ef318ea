# PATCHED SOURCES
# Release 4.1's RTL, model and testbench are release 4.0's with the patches
# of eco/ applied to a copy under build/. A patch that is missing, empty or
# applies only with an offset or fuzz fails the copy, since the sources it
# was written against are fixed.
ECO_SRC_DIR := build/eco/src
ECO_PATCHES ?= eco/rtl.patch eco/model.patch eco/tb.patch
ECO_DESIGN_FILE := eco/design.json
ECO_RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN_FILE))
ECO_SOURCES := $(ECO_SRC_DIR)/applied

.PHONY: eco-sources eco-sources-fails eco-synth eco-bench eco-mutants eco-rtl-equivalence eco-rtl-equivalence-fails

eco-sources: $(ECO_SOURCES)

# $(1) folder of the copy, $(2) patches, $(3) folder of the sources
define eco_apply
rm -rf $(1) && mkdir -p $(1) && cp -r $(3)/rtl $(3)/model $(3)/tb $(1)/ && \
for patch_file in $(2); do \
  test -s $$patch_file || { echo "$$patch_file is missing or empty"; exit 1; }; \
  patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -d $(1) < $$patch_file > $(1)/patch.log 2>&1 \
    || { cat $(1)/patch.log; echo "$$patch_file does not apply"; exit 1; }; \
  ! grep -E 'offset|fuzz' $(1)/patch.log || { echo "$$patch_file does not apply cleanly"; exit 1; }; \
  echo "$$patch_file applied"; \
done
endef

$(ECO_SOURCES): $(ECO_PATCHES) $(wildcard rtl/*.sv model/*.sv tb/*.sv)
	$(call eco_apply,$(ECO_SRC_DIR),$(ECO_PATCHES),.)
	touch $@

# The RTL patch must be refused on a copy of the sources with a line of its
# context changed, and on one with a line added above its first hunk in
# mg_regs.sv, which it would take with an offset.
ECO_PLANTED := build/eco/planted

eco-sources-fails:
	rm -rf $(ECO_PLANTED)
	mkdir -p $(ECO_PLANTED)/context $(ECO_PLANTED)/offset
	cp -r rtl model tb $(ECO_PLANTED)/context/
	cp -r rtl model tb $(ECO_PLANTED)/offset/
	sed -i 's/assign staged.k_cr = field_value\[WORD_K_CR\];/assign staged.k_cr = field_value[WORD_K_CR] ;/' $(ECO_PLANTED)/context/rtl/mg_regs.sv
	sed -i '1a // planted line' $(ECO_PLANTED)/offset/rtl/mg_regs.sv
	! cmp -s rtl/mg_regs.sv $(ECO_PLANTED)/context/rtl/mg_regs.sv
	! cmp -s rtl/mg_regs.sv $(ECO_PLANTED)/offset/rtl/mg_regs.sv
	! ( $(call eco_apply,$(ECO_PLANTED)/context_copy,eco/rtl.patch,$(ECO_PLANTED)/context) ) > $(ECO_PLANTED)/context.log 2>&1
	grep -q '^eco/rtl.patch does not apply$$' $(ECO_PLANTED)/context.log
	! ( $(call eco_apply,$(ECO_PLANTED)/offset_copy,eco/rtl.patch,$(ECO_PLANTED)/offset) ) > $(ECO_PLANTED)/offset.log 2>&1
	grep -q '^eco/rtl.patch does not apply cleanly$$' $(ECO_PLANTED)/offset.log
	@echo "the RTL patch is refused on changed sources, as it must be"

# REFERENCE SYNTHESIS
# The patched RTL with the project's synthesis script and recipe, as the
# netlist of release 4.0 is made. It is the reference for the metal-only
# change and is never laid out.
ECO_SYNTH_DIR := build/eco/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v

eco-synth: $(ECO_NETLIST)

$(ECO_SYNTH_DIR)/decim_taps.txt: FORCE
	mkdir -p $(ECO_SYNTH_DIR)
	echo $(DECIM_TAPS) | cmp -s - $@ || echo $(DECIM_TAPS) > $@

$(ECO_NETLIST): $(ECO_SOURCES) $(SDC_FUNC) $(SYNTH_SCRIPT) $(ECO_SYNTH_DIR)/decim_taps.txt
	$(SYNTH_RUN) $(ECO_SYNTH_DIR) $(DECIM_TAPS) $(SDC_FUNC) $(ECO_RTL_FILES) 2>&1 | tee $(ECO_SYNTH_DIR)/synth.log
	NETLIST=$@ OUT=$(ECO_SYNTH_DIR)/cell_count.txt openroad -no_init -exit flow/count_cells.tcl > $(ECO_SYNTH_DIR)/cell_count.log
	cat $(ECO_SYNTH_DIR)/cell_count.txt

# BENCH, COVERAGE AND MUTANTS
ECO_SIGNOFF_CONFIG := signoff/mugwort_gl_compact_eco.toml

eco-bench: $(ECO_SOURCES)
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench --out build/eco/bench

eco-mutants: $(ECO_SOURCES)
	signoff run $(ECO_SIGNOFF_CONFIG) --only coverage,mutants --out build/eco/mutants

# CYCLE COMPARISON WITH RELEASE 4.0
# The patched RTL with LEGALIZE left at 0 against release 4.0's RTL, which
# is the head's rtl/, every output in every cycle. The random traffic skips
# ID and LEGALIZE (words 0 and 26), the two registers that differ. Both
# copies read the patched package, whose two added fields release 4.0's
# modules never use.
ECO_MITER_DIR := build/eco/miter
ECO_MITER_OLD := $(addprefix $(ECO_MITER_DIR)/old/,$(notdir $(filter-out rtl/mg_pkg.sv,$(RTL_FILES))))
ECO_MITER_ARGS := +skip_words=4000001

$(ECO_MITER_DIR)/old/%.sv: rtl/%.sv
	mkdir -p $(@D)
	sed -E 's/\b(mugwort_gl|mg_[a-z0-9_]+)\b/\1_old/g; s/\bmg_pkg_old\b/mg_pkg/g' $< > $@

eco-rtl-equivalence: $(ECO_SOURCES) $(ECO_MITER_OLD)
	$(call equivalence_runs,$(ECO_RTL_FILES),$(ECO_MITER_DIR)/runs,$(MITER_SEEDS),$(MITER_CYCLES),$(ECO_MITER_OLD),$(ECO_MITER_ARGS))

# A copy of the patched RTL whose knee takes its bypass inverted, so that
# LEGALIZE at 0 forces unity gain there. The comparison must fail.
eco-rtl-equivalence-fails: $(ECO_SOURCES) $(ECO_MITER_OLD)
	rm -rf $(ECO_MITER_DIR)/planted
	mkdir -p $(ECO_MITER_DIR)/planted
	cp $(ECO_RTL_FILES) $(ECO_MITER_DIR)/planted/
	sed -i "s/knee_bypass ? 13'd4096 : gain_next/!knee_bypass ? 13'd4096 : gain_next/" $(ECO_MITER_DIR)/planted/mg_knee.sv
	! cmp -s $(ECO_SRC_DIR)/rtl/mg_knee.sv $(ECO_MITER_DIR)/planted/mg_knee.sv
	! ( $(call equivalence_runs,$(addprefix $(ECO_MITER_DIR)/planted/,$(notdir $(ECO_RTL_FILES))),$(ECO_MITER_DIR)/planted_runs,1,20000,$(ECO_MITER_OLD),$(ECO_MITER_ARGS)) )
	@echo "the comparison rejects the planted difference, as it must"

# The patched copy's bench, coverage and mutants, as CI runs them.
.PHONY: eco-ci-bench
eco-ci-bench: $(ECO_SOURCES)
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/eco/ci_bench
