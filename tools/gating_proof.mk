# release 1.2's text of one unit as reference, against release 1.3's unit synthesized, from reset with free registers
# the checker's verdict is kept, and the target fails unless it proves the pair equal
GATING_CHECKER_UNIT := ltl_profile_accum
GATING_CHECKER_OUT := build/gating_proof/checker/$(GATING_CHECKER_UNIT)
GATING_CHECKER_SOURCES := $(GATING_CHECKER_OUT)/$(GATING_CHECKER_UNIT).sources
GATING_CHECKER_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
GATING_CHECKER_THREADS := 3

.PHONY: gating-proof-checker

gating-proof-checker:
	rm -rf $(GATING_CHECKER_OUT)
	mkdir -p $(GATING_CHECKER_OUT)/in
	python3 tests/gating_proof/run_proof.py --unit $(GATING_CHECKER_UNIT) --sources-only --build $(GATING_CHECKER_OUT)
	gatesyn ref --top $(GATING_CHECKER_UNIT) --lib $(GATING_CHECKER_LIBERTY) -o $(GATING_CHECKER_OUT)/in/reference.v \
	  --findings $(GATING_CHECKER_OUT)/in/reference.findings $(GATING_CHECKER_SOURCES)/r12/*.sv \
	  > $(GATING_CHECKER_OUT)/reference.log 2>&1
	gatesyn --top $(GATING_CHECKER_UNIT) --lib $(GATING_CHECKER_LIBERTY) --threads $(GATING_CHECKER_THREADS) \
	  --same-polarity -o $(GATING_CHECKER_OUT)/in/netlist.v $(GATING_CHECKER_SOURCES)/r13/*.sv \
	  > $(GATING_CHECKER_OUT)/netlist.log 2>&1
	sed -e "s|@UNIT@|$(GATING_CHECKER_UNIT)|" -e "s|@LIBERTY@|$(GATING_CHECKER_LIBERTY)|" \
	  -e "s|@THREADS@|$(GATING_CHECKER_THREADS)|" tools/gating_proof.yaml > $(GATING_CHECKER_OUT)/job.yaml
	cd $(GATING_CHECKER_OUT) && cd "$$(pwd -P)" && eqcheck --config job.yaml > check.out 2>&1; \
	  status=$$?; grep 'Verdict' check.out; exit $$status
