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

# projection unit against its text
# the unit's flip-flops and clock gates, with their input cones up to the registers and ports around them, are cut out of
# the synthesized netlist and out of the text's reference alike, and the two cuts are proved equal register by register
.PHONY: projection-proof projection-proof-fails

PROJECTION_DESIGN_ltl := design.json
PROJECTION_DESIGN_jlead := eco/jlead.json
PROJECTION_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(PROJECTION_DESIGN_$(REVISION)))
PROJECTION_NETLIST := $(BUILD)/synth.v
PROJECTION_OUT := $(CHECK_OUT)/projection
PROJECTION_PREFIX := u_projection.
PROJECTION_TOP := projection_unit
NETLIST_READER := yosys

# libraries of a proof's folder, read as boxes
unit_libraries = $$(sed 's/.*/read_liberty -lib &;/' $(1)/liberty.txt)

# arguments: netlist, folder, which is emptied first so that no report of an earlier run remains
projection_proof = rm -rf $(2) && mkdir -p $(2)/unit && \
  echo 'source flow/settings.tcl; puts [join [dict get $$liberty slow] "\n"]' | tclsh > $(2)/liberty.txt && \
  $(call projection_reference,$(2)/liberty.txt,$(2)/reference.json,$(PROJECTION_RTL)) && \
  $(NETLIST_READER) -q -l $(2)/netlist.log -p "$(call unit_libraries,$(2)) read_verilog $(1); hierarchy -top ltl; \
    write_json $(2)/netlist.json" && \
  python3 tests/projection/cut_unit.py --reference $(2)/reference.json --netlist $(2)/netlist.json \
    --liberty $(2)/liberty.txt --top ltl --prefix $(PROJECTION_PREFIX) --module $(PROJECTION_TOP) \
    --reference-out $(2)/reference_unit.json --netlist-out $(2)/netlist_unit.json --summary $(2)/cut.txt && \
  for side in reference netlist; do \
    $(NETLIST_READER) -q -l $(2)/$${side}_unit.log -p "$(call unit_libraries,$(2)) read_json $(2)/$${side}_unit.json; \
      write_verilog -noexpr -noattr $(2)/unit/$$side.v" || exit 1; \
  done && \
  $(call projection_job,$(2)/liberty.txt,$(PROJECTION_TOP),$(2)/unit/job.yaml) && \
  { status=0; $(call equivalence_check,$(2),unit/job.yaml,unit/check.out) || status=$$?; \
    $(call projection_verdict,$(2)/unit/report.json,$(2)/cut.txt,$$status); }

projection-proof: $(PROJECTION_NETLIST) $(PROJECTION_RTL)
	@$(call projection_proof,$(PROJECTION_NETLIST),$(PROJECTION_OUT))

# a copy of the netlist with the gate nearest to one partial product's data input swapped for its twin, a NAND2 for a NOR2
# or an AND2 for an OR2, must fail on that partial product
PROJECTION_BAD := $(CHECK_OUT)/projection_swapped
PROJECTION_BAD_REGISTER := u_projection.product_sum[10]

projection-proof-fails: $(PROJECTION_NETLIST) $(PROJECTION_RTL)
	@rm -rf $(PROJECTION_BAD)
	@mkdir -p $(PROJECTION_BAD)
	python3 tests/projection/swap_gate.py --netlist $(PROJECTION_NETLIST) --register '$(PROJECTION_BAD_REGISTER)' \
	  --output $(PROJECTION_BAD)/netlist.v
	@test "$$(diff $(PROJECTION_NETLIST) $(PROJECTION_BAD)/netlist.v | grep -c '^>')" -eq 1 || \
	  { echo "the copy does not change exactly one gate"; exit 1; }
	@status=0; ( $(call projection_proof,$(PROJECTION_BAD)/netlist.v,$(PROJECTION_BAD)/proof) ) \
	  > $(PROJECTION_BAD)/result.txt 2>&1 || status=$$?; \
	cat $(PROJECTION_BAD)/result.txt; test $$status -eq 1
	@grep -q '^FAIL difference: ' $(PROJECTION_BAD)/result.txt && \
	grep -qF 'FAIL point: $(PROJECTION_BAD_REGISTER) ' $(PROJECTION_BAD)/result.txt && \
	grep -q '^PROJECTION PROOF FAIL$$' $(PROJECTION_BAD)/result.txt || \
	{ echo "the swapped gate did not fail as expected"; exit 1; }
	@echo "the projection proof fails on the swapped gate as it should"

