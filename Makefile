include tools/flow.mk
include tests/ci.mk
include tests/checks.mk

# the base revision builds in build/ltl, and the J-lead revision in build/jlead (make REVISION=jlead)
REVISION := ltl
BUILD := build/$(REVISION)
STAMPS := $(BUILD)/stamps
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS := constraints/ltl_func.sdc constraints/ltl_shift.sdc constraints/ltl_common.tcl
SETTINGS := flow/settings.tcl flow/stage.tcl tools/flow.mk

.DELETE_ON_ERROR:
.PHONY: synth floorplan place cts route eco gds final handoff handoff-check handoff-check-fails handoff-timing \
  handoff-timing-fails handoff-pins handoff-pins-fails check-floorplan check-floorplan-fails tracker-leaves signoff \
  signoff-run FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/5_3_place.odb $(BUILD)/place.png check-floorplan
cts: $(BUILD)/6_cts.odb
route: $(BUILD)/7_2_route.odb
eco: $(BUILD)/final.def
gds: $(BUILD)/final.gds $(BUILD)/final.png
final: gds $(BUILD)/power_sources.toml check-floorplan
	@grep -h '^summary' $(addprefix $(BUILD)/,$(addsuffix .log,6_cts 7_1_global_route 7_2_route 8_eco)) | tee $(BUILD)/summary.txt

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
$(STAMPS)/cts: $(STAMPS)/place flow/cts.tcl FORCE
	$(stamp)
$(STAMPS)/global_route: $(STAMPS)/cts flow/route.tcl FORCE
	$(stamp)
$(STAMPS)/route: $(STAMPS)/global_route flow/route.tcl FORCE
	$(stamp)
$(STAMPS)/eco: $(STAMPS)/route flow/eco.tcl FORCE
	$(stamp)
$(STAMPS)/gds: $(STAMPS)/eco flow/gds.py FORCE
	$(stamp)
$(STAMPS)/final_picture: $(STAMPS)/eco flow/picture.tcl FORCE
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

$(BUILD)/6_cts.odb: $(STAMPS)/cts | $(BUILD)/5_3_place.odb
	$(call layout_step,flow/cts.tcl,$(BUILD)/6_cts.log)
$(BUILD)/7_1_global_route.odb: $(STAMPS)/global_route | $(BUILD)/6_cts.odb
	ROUTE_STEP=global $(call layout_step,flow/route.tcl,$(BUILD)/7_1_global_route.log)
$(BUILD)/7_2_route.odb: $(STAMPS)/route | $(BUILD)/7_1_global_route.odb
	ROUTE_STEP=detail $(call layout_step,flow/route.tcl,$(BUILD)/7_2_route.log)
$(BUILD)/final.def $(BUILD)/power_sources.toml &: $(STAMPS)/eco | $(BUILD)/7_2_route.odb
	$(call layout_step,flow/eco.tcl,$(BUILD)/8_eco.log)

$(BUILD)/place.png: $(STAMPS)/picture | $(BUILD)/5_3_place.odb
	PICTURE_DEF=$(BUILD)/5_3_place.def PICTURE=$@ $(call draw,$(BUILD)/picture.log)
$(BUILD)/final.png: $(STAMPS)/final_picture | $(BUILD)/final.def
	PICTURE_DEF=$(BUILD)/final.def PICTURE=$@ PICTURE_WIRES=1 $(call draw,$(BUILD)/final_picture.log)

# stream out
$(BUILD)/final.gds: $(STAMPS)/gds | $(BUILD)/final.def
	$(call stream,$(BUILD)/final.def,$@) > $(BUILD)/gds.log 2>&1

# hand-off views
# each revision hands off the routed layout in its own build folder as it stands, and only the base revision's is built here
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow fast typical
HANDOFF_MODES := func shift
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/,ltl.gds ltl.lef ltl.v ltl_pins.csv \
  $(foreach corner,$(HANDOFF_CORNERS),ltl_$(corner).spef ltl_$(corner).lib) $(foreach mode,$(HANDOFF_MODES),ltl_$(mode).sdc))
HANDOFF_LAYOUT := $(addprefix $(BUILD)/,final.odb final.def final.gds)
handoff_env = HANDOFF_BUILD=$(BUILD) HANDOFF_STEP=$(1)
# the timing views come from the extraction and timer that sign-off runs, on the routed DEF
HANDOFF_TIMER := openroad
timing_step = $(HANDOFF_TIMER) -exit -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null

handoff: $(HANDOFF_VIEWS)
	@status=0; for view in $^; do test -s $$view || { echo "handoff: $$view is missing or empty"; status=1; }; done; \
	test $$status -eq 0 && echo "handoff: $(words $^) views in $(HANDOFF)"

# the stamp follows the layout's own bytes
$(STAMPS)/handoff: flow/handoff.tcl $(CONSTRAINTS) flow/settings.tcl FORCE
	@for file in $(HANDOFF_LAYOUT); do \
	  test -s $$file || { echo "handoff: $$file is missing, so the revision has no layout"; exit 1; }; \
	done
	@mkdir -p $(@D)
	@sha256sum $(HANDOFF_LAYOUT) $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
ifeq ($(REVISION),ltl)
$(STAMPS)/handoff: | $(BUILD)/final.def $(BUILD)/final.gds
endif

$(HANDOFF)/ltl.gds: $(STAMPS)/handoff
	@mkdir -p $(@D)
	cp $(BUILD)/final.gds $@
$(HANDOFF)/ltl.lef $(HANDOFF)/ltl.v $(HANDOFF)/ltl_pins.csv &: $(STAMPS)/handoff
	$(call handoff_env,abstract) $(call layout_step,flow/handoff.tcl,$(BUILD)/handoff_abstract.log)
# each corner in a session of its own
$(HANDOFF)/ltl_%.spef $(HANDOFF)/ltl_%.lib: $(STAMPS)/handoff
	$(call handoff_env,$*) $(call timing_step,flow/handoff.tcl,$(BUILD)/handoff_$*.log)
# each mode from the parasitics of every corner
$(HANDOFF)/ltl_%.sdc: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/ltl_$(corner).spef)
	$(call handoff_env,$*) $(call timing_step,flow/handoff.tcl,$(BUILD)/handoff_$*.log)

# hand-off timing against sign-off
# the views are timed as sign-off times the layout, and compared with the figures of its report on the same final.def
HANDOFF_SIGNOFF = build/signoff/$(REVISION)/report.json
HANDOFF_CHECK := $(BUILD)/handoff_check
HANDOFF_TOLERANCE := 0.005
handoff_timing = python3 tests/handoff/check_timing.py --handoff $(HANDOFF) --build $(BUILD) --signoff $(HANDOFF_SIGNOFF) \
  --tolerance $(HANDOFF_TOLERANCE)

handoff-check: handoff-timing handoff-pins

handoff-check-fails: handoff-timing-fails handoff-pins-fails

handoff-timing: $(HANDOFF_VIEWS)
	$(handoff_timing) --out $(HANDOFF_CHECK)/timing

# a copy of the functional constraints with the pixel stream's valid given 1 ns more of input budget must fail on setup
BAD_PORT := s_axis_tvalid
BAD_BUDGET := 3.400000
BAD_CHANGED := 4.400000

handoff-timing-fails: $(HANDOFF_VIEWS)
	@mkdir -p $(HANDOFF_CHECK)/bad_sdc
	sed '/ -max .*{$(BAD_PORT)}\]$$/s/^set_input_delay $(BAD_BUDGET) /set_input_delay $(BAD_CHANGED) /' \
	  $(HANDOFF)/ltl_func.sdc > $(HANDOFF_CHECK)/bad_sdc/ltl_func.sdc
	@test "$$(diff $(HANDOFF)/ltl_func.sdc $(HANDOFF_CHECK)/bad_sdc/ltl_func.sdc | grep -c '^>')" -eq 1 || \
	  { echo "the bad copy does not change exactly one budget"; exit 1; }
	@status=0; $(handoff_timing) --modes func --sdc-dir $(HANDOFF_CHECK)/bad_sdc --out $(HANDOFF_CHECK)/timing_bad \
	  > $(HANDOFF_CHECK)/timing_bad.txt || status=$$?; \
	cat $(HANDOFF_CHECK)/timing_bad.txt; test $$status -eq 1
	@grep -q '^FAIL func setup slow:' $(HANDOFF_CHECK)/timing_bad.txt && grep -q '^HANDOFF TIMING FAIL' $(HANDOFF_CHECK)/timing_bad.txt || \
	  { echo "the changed budget did not fail as expected"; exit 1; }
	@echo "the hand-off timing check fails on the changed budget as it should"

# pin order against the integration notes
SRAM_LEF_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
handoff_pins = python3 tests/handoff/pin_order.py --notes doc/integration.rst --def $(BUILD)/final.def \
  --lef-dir $(SRAM_LEF_DIR)

handoff-pins: $(HANDOFF)/ltl_pins.csv
	$(handoff_pins) --pins $<

# a copy with two pixel pins swapped and one result pin on the wrong layer must fail on exactly these findings
BAD_PINS_SWAP := s_axis_tdata[3] s_axis_tdata[4]
BAD_PINS_LAYER := m_axis_tvalid Metal2
BAD_PIN_FINDINGS := order_west step_west layer_east

handoff-pins-fails: $(HANDOFF)/ltl_pins.csv
	@mkdir -p $(HANDOFF_CHECK)
	python3 tests/handoff/break_pins.py --pins $< --swap $(foreach port,$(BAD_PINS_SWAP),'$(port)') \
	  --layer $(BAD_PINS_LAYER) --output $(HANDOFF_CHECK)/pins_bad.csv
	@status=0; $(handoff_pins) --pins $(HANDOFF_CHECK)/pins_bad.csv > $(HANDOFF_CHECK)/pins_bad.txt || status=$$?; \
	cat $(HANDOFF_CHECK)/pins_bad.txt; test $$status -eq 1
	@test "$$(grep '^FAIL' $(HANDOFF_CHECK)/pins_bad.txt | cut -d: -f1 | sort | xargs)" = \
	  "$$(printf 'FAIL %s\n' $(BAD_PIN_FINDINGS) | sort | xargs)" || \
	  { echo "the broken pin order did not fail as expected"; exit 1; }
	@echo "the pin order check fails on the broken copy as it should"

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

# clock leaves near the tracker
# the tracker change adds its flops to these leaves, which keep two places under the fanout limit of 8 for them
TRACKER_LEAF_SINKS := 6

tracker-leaves: $(BUILD)/6_cts.odb
	@awk -v limit=$(TRACKER_LEAF_SINKS) ' \
	  NR > 1 && NF == 5 && $$3 ~ /^[0-9]+$$/ { leaves++; fullest = $$3 > fullest ? $$3 : fullest; \
	    if ($$3 > limit) { print "FAIL " $$1 ": " $$3 " sinks"; over++ } } \
	  / leaves within / { listed = $$1 } \
	  END { if (!leaves || leaves != listed) { print "tracker leaves: " leaves + 0 " rows in the report, which lists " listed + 0; exit 1 } \
	    printf "tracker leaves: %s, %d leaves, the fullest with %d sinks against %d\n", over ? "FAIL" : "PASS", leaves, fullest, limit; \
	    exit over > 0 }' $(BUILD)/tracker_leaves.rpt

# sign-off from a clean build
# every step runs whatever failed before it, and the summary at the end lists each one
SIGNOFF_OUT := build/signoff/ltl
SIGNOFF_ARGS :=
SIGNOFF_STEPS := final handoff check-floorplan check-floorplan-fails tracker-leaves scan-shift-final four-state-final signoff-run \
  handoff-check handoff-check-fails
# the steps after the layout take it as it is, so that a stage that failed is not run again for each of them
SIGNOFF_KEEP := $(addprefix -o $(BUILD)/,5_3_place.odb 6_cts.odb final.def final.gds power_sources.toml)

signoff:
	rm -rf $(BUILD) $(CHECK_OUT) $(SIGNOFF_OUT) $(SIGNOFF_OUT).log $(SIGNOFF_OUT)_steps.txt
	@mkdir -p $(dir $(SIGNOFF_OUT))
	@for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  keep="$(SIGNOFF_KEEP)"; test $$step = final && keep=""; \
	  if $(MAKE) --no-print-directory $$keep $$step; then result=PASS; else result=FAIL; fi; \
	  echo "$$step $$result" >> $(SIGNOFF_OUT)_steps.txt; \
	done
	@echo "== summary"; cat $(SIGNOFF_OUT)_steps.txt; tail -n 1 $(SIGNOFF_OUT).log 2>/dev/null; \
	! grep -q ' FAIL$$' $(SIGNOFF_OUT)_steps.txt

# the verdict decides, so that OPEN passes with its pending rows and a run that ends without one fails
signoff-run:
	@mkdir -p $(dir $(SIGNOFF_OUT))
	signoff run signoff/ltl.toml --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) 2>&1 | tee $(SIGNOFF_OUT).log
	@tail -n 1 $(SIGNOFF_OUT).log | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'

# picture for the README
# the routed picture, shrunk to a size that reads on a page
doc/layout.png: $(BUILD)/final.png
	convert $< -resize 800x -colors 32 $@
