GATING_PROOF_OUT := build/gating_proof
GATING_PROOF_UNITS := ltl_result_out ltl_intake ltl_profile_accum ltl_tracker ltl_sram_line ltl_sram_profile \
  ltl_sram_records
GATING_PROOF_JOBS := 3
GATING_PROOF_RUN := python3 tests/gating_proof/run_proof.py

.PHONY: gating-proof gating-proof-fails

# every unit of release 1.3 against release 1.2, from reset to the depth and by induction from any agreeing state
# a check that fails or ends without an answer fails the target
gating-proof:
	@rm -rf $(GATING_PROOF_OUT)/units
	@mkdir -p $(GATING_PROOF_OUT)/units
	@status=0; printf '%s bmc\n%s prove\n' $(foreach unit,$(GATING_PROOF_UNITS),$(unit) $(unit)) | \
	  xargs -P $(GATING_PROOF_JOBS) -L 1 sh -c '$(GATING_PROOF_RUN) --unit $$0 --check $$1 \
	  --build $(GATING_PROOF_OUT)/units > /dev/null' || status=1; \
	cat $$(ls $(GATING_PROOF_OUT)/units/*/result.txt | sort) | tee $(GATING_PROOF_OUT)/summary.txt; \
	test $$(grep -c ' PASS ' $(GATING_PROOF_OUT)/summary.txt) -eq $$(( 2 * $(words $(GATING_PROOF_UNITS)) )) && \
	test $$status -eq 0

# each unit's copy with one gate enable term taken out must give a counterexample
gating-proof-fails:
	@rm -rf $(GATING_PROOF_OUT)/copies
	@mkdir -p $(GATING_PROOF_OUT)/copies
	@status=0; printf '%s\n' $(GATING_PROOF_UNITS) | \
	  xargs -P $(GATING_PROOF_JOBS) -L 1 sh -c '$(GATING_PROOF_RUN) --unit $$0 --check bmc --mutant \
	  --build $(GATING_PROOF_OUT)/copies > /dev/null; test $$? -eq 1' || status=1; \
	cat $$(ls $(GATING_PROOF_OUT)/copies/*/result.txt | sort) | tee $(GATING_PROOF_OUT)/copies.txt; \
	test $$(grep -c ' FAIL ' $(GATING_PROOF_OUT)/copies.txt) -eq $(words $(GATING_PROOF_UNITS)) && \
	test $$status -eq 0 && echo "every broken copy fails as it should"
