CHECK_LAYOUT := $(BUILD)
CHECK_OUT := build/checks/$(REVISION)
CHECK_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CHECK_CHAINS := $(CHECK_LAYOUT)/chains.txt
export CHECK_THREADS := 4

.PHONY: scan-shift scan-shift-final scan-shift-fails four-state four-state-rtl four-state-netlist four-state-final \
  four-state-fails

# gate netlist of the placed layout
$(CHECK_LAYOUT)/5_3_place.v: $(CHECK_LAYOUT)/5_3_place.odb tests/scan/write_netlist.tcl
	@mkdir -p $(CHECK_OUT)
	NETLIST_DEF=$(CHECK_LAYOUT)/5_3_place.def NETLIST=$@ openroad -exit -no_splash -threads 1 \
	  -log $(CHECK_OUT)/5_3_place.netlist.log tests/scan/write_netlist.tcl > /dev/null

# scan shift through every chain
scan-shift: $(CHECK_LAYOUT)/5_3_place.v
	bash tests/scan/scan_shift.sh $< $(CHECK_CHAINS) $(CHECK_OUT)/scan_place

scan-shift-final:
	bash tests/scan/scan_shift.sh $(CHECK_LAYOUT)/final.v $(CHECK_CHAINS) $(CHECK_OUT)/scan_final

# a copy with two scan inputs of chain 3 swapped cuts 300 flops out of it, and must fail on that chain alone
BROKEN_CHAIN := 3
BROKEN_POSITIONS := 100 400

scan-shift-fails: $(CHECK_LAYOUT)/5_3_place.v
	@mkdir -p $(CHECK_OUT)/scan_broken
	python3 tests/scan/break_chain.py --netlist $< --chains $(CHECK_CHAINS) --chain $(BROKEN_CHAIN) \
	  --positions $(BROKEN_POSITIONS) --output $(CHECK_OUT)/scan_broken/broken.v
	@status=0; bash tests/scan/scan_shift.sh $(CHECK_OUT)/scan_broken/broken.v $(CHECK_CHAINS) $(CHECK_OUT)/scan_broken \
	  > $(CHECK_OUT)/scan_broken/result.txt || status=$$?; \
	cat $(CHECK_OUT)/scan_broken/result.txt; test $$status -eq 1
	@length=$$(awk '$$1 == $(BROKEN_CHAIN)' $(CHECK_CHAINS) | wc -l); \
	shortened=$$((length - $(word 2,$(BROKEN_POSITIONS)) + $(word 1,$(BROKEN_POSITIONS)))); \
	grep -q "^chain $(BROKEN_CHAIN): $$length flops, marker out after $$shortened shifts" $(CHECK_OUT)/scan_broken/result.txt && \
	grep -q '^SCAN SHIFT FAIL: 1 of 8 chains wrong' $(CHECK_OUT)/scan_broken/result.txt || \
	{ echo "the broken chain did not fail as expected"; exit 1; }
	@echo "the scan shift check fails on the broken chain as it should"

# four-state simulation from reset
four-state: four-state-rtl four-state-netlist

four-state-rtl:
	bash tools/four_state.sh $(CHECK_OUT)/four_state_rtl $(CHECK_RTL)

four-state-netlist: $(CHECK_LAYOUT)/5_3_place.v
	bash tools/four_state.sh $(CHECK_OUT)/four_state_place $<

four-state-final:
	bash tools/four_state.sh $(CHECK_OUT)/four_state_final $(CHECK_LAYOUT)/final.v

# a copy of the RTL whose ring status register has no reset must leave ring_so unknown
four-state-fails:
	@mkdir -p $(CHECK_OUT)/four_state_bad
	python3 tests/four_state/drop_reset.py --source rtl/ltl_ring.sv --register top_ring_q \
	  --output $(CHECK_OUT)/four_state_bad/ltl_ring.sv
	@status=0; bash tools/four_state.sh $(CHECK_OUT)/four_state_bad \
	  $(patsubst rtl/ltl_ring.sv,$(CHECK_OUT)/four_state_bad/ltl_ring.sv,$(CHECK_RTL)) \
	  > $(CHECK_OUT)/four_state_bad/result.txt || status=$$?; \
	cat $(CHECK_OUT)/four_state_bad/result.txt; test $$status -eq 1
	@grep -q 'ring_so x' $(CHECK_OUT)/four_state_bad/result.txt && \
	grep -q '^FOUR STATE FAIL: [0-9]* of [0-9]* samples had an unknown control output' \
	  $(CHECK_OUT)/four_state_bad/result.txt || { echo "the copy without the reset did not fail as expected"; exit 1; }
	@echo "the four-state check fails on the copy without the reset as it should"
