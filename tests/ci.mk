include tools/equiv.mk

.PHONY: ci cases-check gpl equivalence

ci:
	bash tests/ci.sh

# generated cases
# every folder of tests/cases that the generators write at either period must be what they write now, and no other
# folder may stand there
CASE_PERIODS := 8.51 7.40

cases-check:
	@generated=$$(mktemp -d) && trap 'rm -rf "$$generated"' EXIT && \
	for period in $(CASE_PERIODS); do \
	  python3 tests/gen_cases.py --out "$$generated" --period $$period && \
	  python3 tests/gen_extra_cases.py --out "$$generated" --period $$period > /dev/null || exit 1; \
	done && \
	status=0 && \
	for folder in "$$generated"/*/; do \
	  name=$$(basename "$$folder"); \
	  diff -r -q "$$folder" "tests/cases/$$name" || status=1; \
	done && \
	for folder in tests/cases/*/; do \
	  name=$$(basename "$$folder"); \
	  [ -d "$$generated/$$name" ] || { echo "tests/cases/$$name is written by neither generator"; status=1; }; \
	done && \
	if [ $$status -eq 0 ]; then echo "tests/cases matches its generators"; else echo "tests/cases differs from its generators"; fi && \
	exit $$status

# layout through global placement
# the chains are stitched right after global placement, so the checks read that database and the constraints as written
LAYOUT_CHECK_STAGE := 5_2_scan_chains
LAYOUT_CHECK_CONSTRAINTS := constraints/ltl_func.sdc constraints/ltl_shift.sdc

gpl: build/ltl/5_1_global_place.odb build/ltl/5_2_scan_chains.odb
	@status=0; \
	for sdc in $(LAYOUT_CHECK_CONSTRAINTS); do \
	  log=$(BASE)/$(LAYOUT_CHECK_STAGE).check_$$(basename $$sdc .sdc).log; \
	  CHECK_STAGE=$(LAYOUT_CHECK_STAGE) CHECK_SDC=$$sdc $(call layout_step,tests/check_layout.tcl,$$log) || status=1; \
	  grep -E '^(PASS|FAIL|    |layout check)' $$log; \
	done; \
	exit $$status

# equivalence of the placed netlist with the text
equivalence: build/ltl/5_3_place.odb
	rm -rf $(BASE)/equiv
	mkdir -p $(BASE)/equiv
	NETLIST_STAGE=5_3_place NETLIST_FOLDER=$(BASE)/equiv $(call layout_step,tests/write_netlist.tcl,$(BASE)/equiv/netlist.log)
	$(call equivalence_reference,ltl,$(BASE)/equiv/liberty.txt,$(BASE)/equiv/reference.v,$(RTL))
	$(call equivalence_job,$(BASE)/equiv/liberty.txt,$(BASE)/equiv/job.yaml)
	$(call equivalence_check,$(BASE),equiv/job.yaml,equiv/check.out) || { tail -n 20 $(BASE)/equiv/check.out; exit 1; }
	tail -n 1 $(BASE)/equiv/check.out

# the first target of the Makefile stays the default
.DEFAULT_GOAL :=
