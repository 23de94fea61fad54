# formal proof of control mutant 91 (lzp_huff_dist.sv line 60, the word test of symbol 25's
# used flag stuck at 1): the mutated copies are written under the build folder, the proofs must
# pass and the runs on other mutants and on the builder without its histograms must fail

FORMAL_BUILD ?= $(BUILD)/formal/mutant91
MUTANT91_PROOFS := dist contract contract_pdr joined
MUTANT91_FAILS := huff_alone symbol20 symbol0 stuck0 symbol20_outputs stuck0_outputs joined_symbol20

.PHONY: mutant91-proof

mutant91-proof:
	rm -rf $(FORMAL_BUILD)
	mkdir -p $(FORMAL_BUILD)
	tests/formal/make_mutant.sh 25 1 $(FORMAL_BUILD)/lzp_huff_dist_25_1.sv
	tests/formal/make_mutant.sh 20 1 $(FORMAL_BUILD)/lzp_huff_dist_20_1.sv
	tests/formal/make_mutant.sh 0 1 $(FORMAL_BUILD)/lzp_huff_dist_0_1.sv
	tests/formal/make_mutant.sh 25 0 $(FORMAL_BUILD)/lzp_huff_dist_25_0.sv
	@failed=0; \
	for task in $(MUTANT91_PROOFS) $(MUTANT91_FAILS); do \
	  MUTANT_DIR=$(FORMAL_BUILD) sby -f -d $(FORMAL_BUILD)/$$task tests/formal/mutant91.sby $$task > $(FORMAL_BUILD)/$$task.log 2>&1; \
	  result=$$?; \
	  grep -E "returned|Assert failed|DONE" $(FORMAL_BUILD)/$$task.log | sed "s|^SBY *[0-9:]* \[[^]]*\] ||"; \
	  test $$result -eq 0 || { echo "mutant91-proof: $$task did not end as expected"; failed=1; }; \
	done; \
	test $$failed -eq 0 && echo "mutant91-proof: PASS"
