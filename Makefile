include tools/flow.mk

BUILD := build/ltl
STAMPS := $(BUILD)/stamps
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS := constraints/ltl_func.sdc constraints/ltl_shift.sdc constraints/ltl_common.tcl
SETTINGS := flow/settings.tcl flow/stage.tcl tools/flow.mk

.DELETE_ON_ERROR:
.PHONY: synth floorplan place check-floorplan check-floorplan-fails FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/5_3_place.odb $(BUILD)/place.png check-floorplan

# content stamps
# a stage is redone when the sum over its inputs and the stamp of the stage before it changes, whatever the dates say
define stamp
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMPS)/synth: design.json $(RTL) tools/synth.tcl $(CONSTRAINTS) $(SETTINGS) FORCE
	$(stamp)
$(STAMPS)/floorplan: $(STAMPS)/synth flow/floorplan.tcl FORCE
	$(stamp)
$(STAMPS)/scan: $(STAMPS)/floorplan flow/scan.tcl FORCE
	$(stamp)
$(STAMPS)/pdn: $(STAMPS)/scan flow/pdn.tcl FORCE
	$(stamp)
$(STAMPS)/global_place: $(STAMPS)/pdn flow/place.tcl FORCE
	$(stamp)
$(STAMPS)/scan_chains: $(STAMPS)/global_place flow/scan.tcl FORCE
	$(stamp)
$(STAMPS)/place: $(STAMPS)/scan_chains flow/place.tcl FORCE
	$(stamp)
$(STAMPS)/picture: $(STAMPS)/place flow/picture.tcl FORCE
	$(stamp)

# synthesis
$(BUILD)/synth.v: $(STAMPS)/synth
	rm -rf $(BUILD)/synth_stages
	$(call synthesize,$@,$(BUILD)/synth_stages,$(RTL)) > $(BUILD)/1_synth.log 2>&1

# layout stages
$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan | $(BUILD)/synth.v
	$(call layout_step,flow/floorplan.tcl,$(BUILD)/2_floorplan.log)
$(BUILD)/3_scan.odb: $(STAMPS)/scan | $(BUILD)/2_floorplan.odb
	SCAN_STEP=replace $(call layout_step,flow/scan.tcl,$(BUILD)/3_scan.log)
$(BUILD)/4_pdn.odb: $(STAMPS)/pdn | $(BUILD)/3_scan.odb
	$(call layout_step,flow/pdn.tcl,$(BUILD)/4_pdn.log)
$(BUILD)/5_1_global_place.odb: $(STAMPS)/global_place | $(BUILD)/4_pdn.odb
	PLACE_STEP=global $(call layout_step,flow/place.tcl,$(BUILD)/5_1_global_place.log)
$(BUILD)/5_2_scan_chains.odb: $(STAMPS)/scan_chains | $(BUILD)/5_1_global_place.odb
	SCAN_STEP=stitch $(call layout_step,flow/scan.tcl,$(BUILD)/5_2_scan_chains.log)
$(BUILD)/5_3_place.odb: $(STAMPS)/place | $(BUILD)/5_2_scan_chains.odb
	PLACE_STEP=detail $(call layout_step,flow/place.tcl,$(BUILD)/5_3_place.log)

$(BUILD)/place.png: $(STAMPS)/picture | $(BUILD)/5_3_place.odb
	PICTURE_DEF=$(BUILD)/5_3_place.def PICTURE=$@ $(call draw,$(BUILD)/picture.log)

# floorplan and scan targets
check-floorplan: $(BUILD)/5_3_place.odb
	python3 flow/check_floorplan.py --start $(BUILD)/3_scan.def --placed $(BUILD)/5_3_place.def --chains $(BUILD)/chains.txt

# the bad case must fail on exactly these findings, not on a crash
BAD_FINDINGS := start_utilization macro_orientation keepout_channel pins_west chain_count chain_domains chain_ends top_metal

check-floorplan-fails:
	@mkdir -p $(BUILD)
	@status=0; python3 flow/check_floorplan.py --start tests/cases/floorplan_bad.def --placed tests/cases/floorplan_bad.def \
	  --chains tests/cases/floorplan_bad_chains.txt > $(BUILD)/floorplan_bad.txt || status=$$?; \
	cat $(BUILD)/floorplan_bad.txt; test $$status -eq 1
	@for finding in $(BAD_FINDINGS); do grep -q "^FAIL $$finding:" $(BUILD)/floorplan_bad.txt || { echo "missing finding $$finding"; exit 1; }; done
	@echo "the floorplan check fails on the bad case as it should"
