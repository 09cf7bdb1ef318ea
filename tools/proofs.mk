# MUTANT PROOFS
# The proc amp's luma saturation compare with bit 2 of its input stuck at
# 0, which the mutant check left undecided. The mutated copy is made from
# the frozen RTL at run time and synthesized. That netlist is proved equal
# from reset to the reference of the mutated copy and to the reference of
# the original unit, so the two units are equal from reset. eqcheck
# refuses a path through a symbolic link and inputs in its own folder, so
# it runs in the real build folder with its inputs one folder below. Only
# its exit code 0 is a pass.
PROOF_DIR ?= $(realpath build)/proofs
PROOF_THREADS ?= 3
PROCAMP_PROOF = $(PROOF_DIR)/procamp_compare
PROCAMP_FILES = rtl/mg_pkg.sv rtl/mg_clock_gate.sv
PROCAMP_LIB = $(firstword $(SLOW_LIBS))

.PHONY: proof-procamp proof-procamp-fails

# $(1) folder, $(2) and $(3) the bits of luma_sum above and below the stuck one
define procamp_mutate
rm -rf $(1)
mkdir -p $(1)/in
sed 's/^      out_y <= saturate(luma_sum);$$/      out_y <= ($$signed({luma_sum[14:$(2)], 1'"'"'b0, luma_sum[$(3):0]}) > 15'"'"'sd2047) ? 12'"'"'sd2047 : (luma_sum < -15'"'"'sd2048) ? -12'"'"'sd2048 : luma_sum[11:0];/' \
  rtl/mg_procamp.sv > $(1)/in/mg_procamp_mutated.sv
test $$(diff rtl/mg_procamp.sv $(1)/in/mg_procamp_mutated.sv | grep -c '^>') -eq 1 || { echo "the mutation edit did not change exactly one line"; exit 1; }
$(SYNTH_TOOL) --top mg_procamp --lib $(PROCAMP_LIB) -G DECIM_TAPS=$(DECIM_TAPS) --threads $(PROOF_THREADS) --same-polarity \
  --stages $(1)/in/stages -o $(1)/in/mutated_net.v $(PROCAMP_FILES) $(1)/in/mg_procamp_mutated.sv > $(1)/synth.log 2>&1 \
  || { tail -5 $(1)/synth.log; exit 1; }
$(SYNTH_TOOL) ref --top mg_procamp --lib $(PROCAMP_LIB) -G DECIM_TAPS=$(DECIM_TAPS) --threads $(PROOF_THREADS) \
  --findings $(1)/in/original_findings.txt -o $(1)/in/original.v $(PROCAMP_FILES) rtl/mg_procamp.sv > $(1)/original_ref.log 2>&1 \
  || { tail -5 $(1)/original_ref.log; exit 1; }
$(SYNTH_TOOL) ref --top mg_procamp --lib $(PROCAMP_LIB) -G DECIM_TAPS=$(DECIM_TAPS) --threads $(PROOF_THREADS) \
  --findings $(1)/in/mutated_findings.txt -o $(1)/in/mutated.v $(PROCAMP_FILES) $(1)/in/mg_procamp_mutated.sv > $(1)/mutated_ref.log 2>&1 \
  || { tail -5 $(1)/mutated_ref.log; exit 1; }
sed -e "s|@GOLDEN@|mutated|g" -e "s|@LIBERTY@|'$(PROCAMP_LIB)'|" -e "s|@THREADS@|$(PROOF_THREADS)|" tools/procamp_proof.yaml > $(1)/mutated.yaml
sed -e "s|@GOLDEN@|original|g" -e "s|@LIBERTY@|'$(PROCAMP_LIB)'|" -e "s|@THREADS@|$(PROOF_THREADS)|" tools/procamp_proof.yaml > $(1)/original.yaml
endef

# $(1) folder, $(2) reference (original or mutated)
procamp_prove = cd $(1) && eqcheck --config $(2).yaml > $(2).out 2>&1; status=$$?; \
  grep "Verdict" $(2).out || tail -5 $(2).out; exit $$status

proof-procamp:
	$(call procamp_mutate,$(PROCAMP_PROOF),3,1)
	$(call procamp_prove,$(PROCAMP_PROOF),mutated)
	$(call procamp_prove,$(PROCAMP_PROOF),original)
	@echo "the luma compare with bit 2 stuck at 0 is equivalent to the original proc amp"

# Bit 11 stuck at 0 lets luma sums of 2048 to 4095 through unclipped.
proof-procamp-fails:
	$(call procamp_mutate,$(PROCAMP_PROOF)_bit11,12,10)
	$(call procamp_prove,$(PROCAMP_PROOF)_bit11,mutated)
	! ( $(call procamp_prove,$(PROCAMP_PROOF)_bit11,original) )
	grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(PROCAMP_PROOF)_bit11/original.out
	@echo "the proof rejects the compare with bit 11 stuck at 0, as it must"
