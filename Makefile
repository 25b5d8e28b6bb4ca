# revision: ltl, the base, or jlead, the functional change on its layout, each in a build folder of its own
REVISION := ltl
BASE := build/ltl
JLEAD := build/jlead
BUILD := build/$(REVISION)

include tools/flow.mk
include tools/eco.mk
include tools/projection.mk
include tools/gating_proof.mk
include tools/timing_proof.mk
include tests/ci.mk
include tests/checks.mk
include tests/gating_proof/proof.mk

STAMPS := $(BASE)/stamps

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS := constraints/ltl_func.sdc constraints/ltl_shift.sdc constraints/ltl_common.tcl
SETTINGS := flow/settings.tcl flow/stage.tcl tools/flow.mk

.DELETE_ON_ERROR:
.PHONY: synth floorplan place cts route eco gds final final-ltl final-jlead handoff handoff-check handoff-check-fails \
  handoff-timing handoff-timing-fails handoff-pins handoff-pins-fails check-floorplan check-floorplan-fails tracker-leaves \
  signoff signoff-run base-sums base-sums-fails area-report power-report clock-report FORCE

synth: $(BASE)/synth.v
floorplan: $(BASE)/2_floorplan.odb
place: $(BASE)/5_3_place.odb $(BASE)/place.png check-floorplan
cts: $(BASE)/6_cts.odb
route: $(BASE)/7_2_route.odb
eco: $(BASE)/final.def
gds: $(BASE)/final.gds $(BASE)/final.png
final: final-$(REVISION)
final-ltl: gds $(BASE)/power_sources.toml check-floorplan
	@grep -h '^summary' $(addprefix $(BASE)/,$(addsuffix .log,6_cts 7_1_global_route 7_2_route 8_eco)) | tee $(BASE)/summary.txt
final-jlead: $(BASE)/final.gds $(JLEAD)/final.gds $(JLEAD)/final.png check-floorplan
	@grep -h '^summary' $(JLEAD)/8_jlead.log | tee $(JLEAD)/summary.txt

# standard-cell area of the final layout by unit and by kind
area-report: $(BUILD)/area.rpt
	@cat $<
$(BUILD)/area.rpt: $(BUILD)/final.def $(BUILD)/synth.v flow/area_report.py
	python3 flow/area_report.py --netlist $(BUILD)/synth.v --def $(BUILD)/final.def \
	  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef > $@

# insertion delay and skew of both clocks at each corner, from a sign-off run's layout and parasitics
clock-report:
	@for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
	  SIGNOFF_OUT=$(REPORT_SIGNOFF) CLOCK_CORNER=$$corner $(HANDOFF_TIMER) -exit -no_splash flow/clock_report.tcl \
	    > $(BUILD)/clock_report_$$corner.log 2>&1 || { tail -n 5 $(BUILD)/clock_report_$$corner.log; exit 1; }; \
	  grep '^clocks ' $(BUILD)/clock_report_$$corner.log; \
	done

# margins of the one-cycle loops, and the base revision's reserve for the J-lead change, on a sign-off run's layout
loops-check:
	SIGNOFF_OUT=$(REPORT_SIGNOFF) LOOP_REVISION=$(REVISION) $(HANDOFF_TIMER) -exit -no_splash -threads $(THREADS) \
	  flow/check_loops.tcl > $(BUILD)/loops_check.log 2>&1; status=$$?; grep -E '^(PASS|FAIL) loop|rror' $(BUILD)/loops_check.log; \
	  test $$status -eq 0 && test $$(grep -c '^PASS loop' $(BUILD)/loops_check.log) -eq 3

# power by kind, unit, register group and clock gate, from the power check of a sign-off run
REPORT_SIGNOFF := build/signoff/$(REVISION)
POWER_RUN := $(REVISION)
power-report:
	python3 flow/power_report.py --signoff $(REPORT_SIGNOFF) --run $(POWER_RUN)

# nets that the sign-off extraction would find in pieces, found by the same extraction and routed again
# arguments: build folder
mend_wires = WIRES_BUILD=$(1) WIRES_STEP=find $(call timing_step,flow/wires.tcl,$(1)/wires_find.log) && \
  if [ -s $(1)/wires.txt ]; then \
    WIRES_BUILD=$(1) WIRES_STEP=mend $(call layout_step,flow/wires.tcl,$(1)/wires_mend.log) && \
    WIRES_BUILD=$(1) WIRES_STEP=check $(call timing_step,flow/wires.tcl,$(1)/wires_check.log); \
  fi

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
$(STAMPS)/place: $(STAMPS)/scan_chains flow/place.tcl flow/spares.tcl FORCE
	$(stamp)
$(STAMPS)/picture: $(STAMPS)/place flow/picture.tcl FORCE
	$(stamp)
$(STAMPS)/cts: $(STAMPS)/place flow/cts.tcl FORCE
	$(stamp)
$(STAMPS)/global_route: $(STAMPS)/cts flow/route.tcl FORCE
	$(stamp)
$(STAMPS)/route: $(STAMPS)/global_route flow/route.tcl FORCE
	$(stamp)
$(STAMPS)/eco: $(STAMPS)/route flow/eco.tcl flow/wires.tcl FORCE
	$(stamp)
$(STAMPS)/gds: $(STAMPS)/eco flow/gds.py FORCE
	$(stamp)
$(STAMPS)/final_picture: $(STAMPS)/eco flow/picture.tcl FORCE
	$(stamp)

# synthesis
$(BASE)/synth.v: $(STAMPS)/synth
	rm -rf $(BASE)/synth_stages
	$(call synthesize,$@,$(BASE)/synth_stages,$(RTL)) > $(BASE)/1_synth.log 2>&1

# layout stages
$(BASE)/2_floorplan.odb: $(STAMPS)/floorplan | $(BASE)/synth.v
	$(call layout_step,flow/floorplan.tcl,$(BASE)/2_floorplan.log)
$(BASE)/3_scan.odb: $(STAMPS)/scan | $(BASE)/2_floorplan.odb
	SCAN_STEP=replace $(call layout_step,flow/scan.tcl,$(BASE)/3_scan.log)
$(BASE)/4_pdn.odb: $(STAMPS)/pdn | $(BASE)/3_scan.odb
	$(call layout_step,flow/pdn.tcl,$(BASE)/4_pdn.log)
$(BASE)/5_1_global_place.odb: $(STAMPS)/global_place | $(BASE)/4_pdn.odb
	PLACE_STEP=global $(call layout_step,flow/place.tcl,$(BASE)/5_1_global_place.log)
$(BASE)/5_2_scan_chains.odb: $(STAMPS)/scan_chains | $(BASE)/5_1_global_place.odb
	SCAN_STEP=stitch $(call layout_step,flow/scan.tcl,$(BASE)/5_2_scan_chains.log)
$(BASE)/5_3_place.odb: $(STAMPS)/place | $(BASE)/5_2_scan_chains.odb
	PLACE_STEP=detail $(call layout_step,flow/place.tcl,$(BASE)/5_3_place.log)

$(BASE)/6_cts.odb: $(STAMPS)/cts | $(BASE)/5_3_place.odb
	$(call layout_step,flow/cts.tcl,$(BASE)/6_cts.log)
$(BASE)/7_1_global_route.odb: $(STAMPS)/global_route | $(BASE)/6_cts.odb
	ROUTE_STEP=global $(call layout_step,flow/route.tcl,$(BASE)/7_1_global_route.log)
$(BASE)/7_2_route.odb: $(STAMPS)/route | $(BASE)/7_1_global_route.odb
	ROUTE_STEP=detail $(call layout_step,flow/route.tcl,$(BASE)/7_2_route.log)
$(BASE)/final.def $(BASE)/power_sources.toml &: $(STAMPS)/eco | $(BASE)/7_2_route.odb
	$(call layout_step,flow/eco.tcl,$(BASE)/8_eco.log)
	$(call mend_wires,$(BASE))

$(BASE)/place.png: $(STAMPS)/picture | $(BASE)/5_3_place.odb
	PICTURE_DEF=$(BASE)/5_3_place.def PICTURE=$@ $(call draw,$(BASE)/picture.log)
$(BASE)/final.png: $(STAMPS)/final_picture | $(BASE)/final.def
	PICTURE_DEF=$(BASE)/final.def PICTURE=$@ PICTURE_WIRES=1 $(call draw,$(BASE)/final_picture.log)

# stream out
$(BASE)/final.gds: $(STAMPS)/gds | $(BASE)/final.def
	$(call stream,$(BASE)/final.def,$@) > $(BASE)/gds.log 2>&1

# J-lead revision
# the frozen text with the change's patch, in a copy, and a functional change of the base revision's final database
JLEAD_STAMPS := $(JLEAD)/stamps
JLEAD_RTL := $(addprefix $(JLEAD)/src/,$(RTL))

$(JLEAD_STAMPS)/src: eco/jlead.patch $(RTL) tb/ltl_tb.sv FORCE
	$(stamp)
$(JLEAD_STAMPS)/synth: $(JLEAD_STAMPS)/src tools/synth.tcl $(CONSTRAINTS) $(SETTINGS) FORCE
	$(stamp)
$(JLEAD_STAMPS)/patch: eco/ltl_jlead_logic.sv tools/synth_patch.tcl tools/eco.mk $(SETTINGS) FORCE
	$(stamp)
$(JLEAD_STAMPS)/eco: $(STAMPS)/eco $(JLEAD_STAMPS)/synth $(JLEAD_STAMPS)/patch flow/jlead_eco.tcl flow/wires.tcl FORCE
	$(stamp)
$(JLEAD_STAMPS)/gds: $(JLEAD_STAMPS)/eco flow/gds.py FORCE
	$(stamp)
$(JLEAD_STAMPS)/final_picture: $(JLEAD_STAMPS)/eco flow/picture.tcl FORCE
	$(stamp)

$(JLEAD_RTL) $(JLEAD)/src/tb/ltl_tb.sv &: $(JLEAD_STAMPS)/src
	rm -rf $(JLEAD)/src
	mkdir -p $(JLEAD)/src
	cp -r rtl tb $(JLEAD)/src/
	patch -d $(JLEAD)/src -p1 -s --no-backup-if-mismatch < eco/jlead.patch

# the revision's own synthesis is the reference of its equivalence, and names its new registers
$(JLEAD)/synth.v: $(JLEAD_STAMPS)/synth | $(JLEAD_RTL)
	rm -rf $(JLEAD)/synth_stages
	$(call synthesize,$@,$(JLEAD)/synth_stages,$(JLEAD_RTL)) > $(JLEAD)/1_synth.log 2>&1
$(JLEAD)/patch.v: $(JLEAD_STAMPS)/patch
	$(call synthesize_patch,$@,eco/ltl_jlead_logic.sv) > $(JLEAD)/1_patch.log 2>&1

$(JLEAD)/final.def $(JLEAD)/chains.txt &: $(JLEAD_STAMPS)/eco | $(BASE)/final.def $(JLEAD)/synth.v $(JLEAD)/patch.v
	ECO_RESULTS=$(JLEAD) ECO_SYNTH=$(JLEAD)/synth.v ECO_PATCH=$(JLEAD)/patch.v \
	  $(call layout_step,flow/jlead_eco.tcl,$(JLEAD)/8_jlead.log)
	$(call mend_wires,$(JLEAD))
$(JLEAD)/final.gds: $(JLEAD_STAMPS)/gds | $(JLEAD)/final.def
	$(call stream,$(JLEAD)/final.def,$@) > $(JLEAD)/gds.log 2>&1
$(JLEAD)/final.png: $(JLEAD_STAMPS)/final_picture | $(JLEAD)/final.def
	PICTURE_DEF=$(JLEAD)/final.def PICTURE=$@ PICTURE_WIRES=1 $(call draw,$(JLEAD)/final_picture.log)

# hand-off views
# each revision hands off the routed layout of its own build folder
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow fast typical
HANDOFF_MODES := func shift
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/,ltl.gds ltl.lef ltl.v ltl_pins.csv \
  $(foreach corner,$(HANDOFF_CORNERS),ltl_$(corner).spef ltl_$(corner).lib $(foreach mode,$(HANDOFF_MODES),ltl_$(mode)_$(corner).sdc)))
HANDOFF_LAYOUT := $(addprefix $(BUILD)/,final.odb final.def final.gds)
handoff_env = HANDOFF_BUILD=$(BUILD) HANDOFF_STEP=$(1)
# the timing views come from the extraction and timer that sign-off runs, on the routed DEF
HANDOFF_TIMER := openroad
timing_step = $(HANDOFF_TIMER) -exit -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null

handoff: $(HANDOFF_VIEWS)
	@status=0; for view in $^; do test -s $$view || { echo "handoff: $$view is missing or empty"; status=1; }; done; \
	test $$status -eq 0 && echo "handoff: $(words $^) views in $(HANDOFF)"

# the stamp follows the layout's own bytes
HANDOFF_STAMP := $(BUILD)/stamps/handoff

$(HANDOFF_STAMP): flow/handoff.tcl $(CONSTRAINTS) flow/settings.tcl FORCE
	@for file in $(HANDOFF_LAYOUT); do \
	  test -s $$file || { echo "handoff: $$file is missing, so the revision has no layout"; exit 1; }; \
	done
	@mkdir -p $(@D)
	@sha256sum $(HANDOFF_LAYOUT) $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(HANDOFF_STAMP): | $(BUILD)/final.def $(BUILD)/final.gds

$(HANDOFF)/ltl.gds: $(HANDOFF_STAMP)
	@mkdir -p $(@D)
	cp $(BUILD)/final.gds $@
$(HANDOFF)/ltl.lef $(HANDOFF)/ltl.v $(HANDOFF)/ltl_pins.csv &: $(HANDOFF_STAMP)
	$(call handoff_env,abstract) $(call layout_step,flow/handoff.tcl,$(BUILD)/handoff_abstract.log)
# each corner in a session of its own
$(HANDOFF)/ltl_%.spef $(HANDOFF)/ltl_%.lib: $(HANDOFF_STAMP)
	$(call handoff_env,$*) $(call timing_step,flow/handoff.tcl,$(BUILD)/handoff_$*.log)
# each mode and corner in a session of its own, since the port budgets count from each corner's own reference register
define handoff_sdc
$(HANDOFF)/ltl_$(1)_%.sdc: $(HANDOFF)/ltl_%.spef
	$$(call handoff_env,$(1)_$$*) $$(call timing_step,flow/handoff.tcl,$(BUILD)/handoff_$(1)_$$*.log)
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(mode))))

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
	cp $(HANDOFF)/ltl_func_fast.sdc $(HANDOFF_CHECK)/bad_sdc/
	sed '/ -max .*{$(BAD_PORT)}\]$$/s/^set_input_delay $(BAD_BUDGET) /set_input_delay $(BAD_CHANGED) /' \
	  $(HANDOFF)/ltl_func_slow.sdc > $(HANDOFF_CHECK)/bad_sdc/ltl_func_slow.sdc
	@test "$$(diff $(HANDOFF)/ltl_func_slow.sdc $(HANDOFF_CHECK)/bad_sdc/ltl_func_slow.sdc | grep -c '^>')" -eq 1 || \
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
# the J-lead layout is held to the targets with the base revision's start, since its floorplan is the base's
FLOORPLAN_START := $(BASE)/3_scan.def
FLOORPLAN_PLACED_ltl := $(BASE)/5_3_place.def
FLOORPLAN_PLACED_jlead := $(JLEAD)/final.def
FLOORPLAN_LAYOUT_ltl := $(BASE)/5_3_place.odb
FLOORPLAN_LAYOUT_jlead := $(JLEAD)/final.def
# the change's 42 flops join their nearest chains, which may part the chains' lengths by as many
FLOORPLAN_ADDED_ltl := 0
FLOORPLAN_ADDED_jlead := 42

check-floorplan: $(FLOORPLAN_LAYOUT_$(REVISION))
	python3 flow/check_floorplan.py --start $(FLOORPLAN_START) --placed $(FLOORPLAN_PLACED_$(REVISION)) --chains $(BUILD)/chains.txt \
	  --added $(FLOORPLAN_ADDED_$(REVISION))

# the bad case must fail on exactly these findings, not on a crash
BAD_FINDINGS := start_utilization macro_orientation keepout_channel pins_west chain_count chain_domains chain_ends chain_links \
  top_metal

check-floorplan-fails:
	@mkdir -p $(BUILD)
	@status=0; python3 flow/check_floorplan.py --start tests/cases/floorplan_bad.def --placed tests/cases/floorplan_bad.def \
	  --chains tests/cases/floorplan_bad_chains.txt > $(BUILD)/floorplan_bad.txt || status=$$?; \
	cat $(BUILD)/floorplan_bad.txt; test $$status -eq 1
	@for finding in $(BAD_FINDINGS); do grep -q "^FAIL $$finding:" $(BUILD)/floorplan_bad.txt || { echo "missing finding $$finding"; exit 1; }; done
	@echo "the floorplan check fails on the bad case as it should"

# clock leaves near the tracker
# the base layout keeps two places under the fanout limit of 8 on each, and the J-lead change may fill them
TRACKER_LEAF_SINKS_ltl := 6
TRACKER_LEAF_SINKS_jlead := 8
TRACKER_LEAVES_ltl := $(BASE)/6_cts.odb
TRACKER_LEAVES_jlead := $(JLEAD)/final.def

tracker-leaves: $(TRACKER_LEAVES_$(REVISION))
	@awk -v limit=$(TRACKER_LEAF_SINKS_$(REVISION)) ' \
	  NR > 1 && NF == 5 && $$3 ~ /^[0-9]+$$/ { leaves++; fullest = $$3 > fullest ? $$3 : fullest; \
	    if ($$3 > limit) { print "FAIL " $$1 ": " $$3 " sinks"; over++ } } \
	  / leaves within / { listed = $$1 } \
	  END { if (!leaves || leaves != listed) { print "tracker leaves: " leaves + 0 " rows in the report, which lists " listed + 0; exit 1 } \
	    printf "tracker leaves: %s, %d leaves, the fullest with %d sinks against %d\n", over ? "FAIL" : "PASS", leaves, fullest, limit; \
	    exit over > 0 }' $(BUILD)/tracker_leaves.rpt

# base layout sums
# the J-lead change starts from the base revision's database, so the base layout must rebuild to the sums recorded in runs/
BASE_SUMS := runs/base-layout.sha256

base-sums: $(BASE)/final.def $(BASE)/final.gds
	sha256sum --check --strict $(BASE_SUMS)

# a sum file with one digit changed must fail
base-sums-fails: $(BASE)/final.def $(BASE)/final.gds
	@mkdir -p $(BUILD)
	@sed '1s/^./$(if $(filter 0,$(shell head -c 1 $(BASE_SUMS))),1,0)/' $(BASE_SUMS) > $(BUILD)/base_sums_bad.sha256
	@! sha256sum --check --strict $(BUILD)/base_sums_bad.sha256 > /dev/null 2>&1 && \
	echo "the base sum check fails on a changed sum as it should"

# sign-off from a clean build
# every step runs whatever failed before it, and the summary at the end lists each one
# the sign-off step is listed with its verdict, so that only SIGNOFF PASS reads as PASS
# the J-lead revision rebuilds the base revision first, whose layout it changes
SIGNOFF_CONFIG_ltl := signoff/ltl.toml
SIGNOFF_CONFIG_jlead := signoff/ltl_eco.toml
SIGNOFF_OUT := build/signoff/$(REVISION)
SIGNOFF_ARGS :=
SIGNOFF_STEPS := final base-sums base-sums-fails handoff check-floorplan check-floorplan-fails tracker-leaves \
  scan-shift-final four-state-final signoff-run loops-check handoff-check handoff-check-fails
# the steps after the layout take it as it is, so that a stage that failed is not run again for each of them
SIGNOFF_KEEP := $(addprefix -o $(BASE)/,5_3_place.odb 6_cts.odb final.def final.gds power_sources.toml) \
  $(if $(filter jlead,$(REVISION)),$(addprefix -o $(JLEAD)/,synth.v final.def chains.txt final.gds final.png))

signoff:
	rm -rf $(BASE) $(JLEAD) $(CHECK_OUT) $(SIGNOFF_OUT) $(SIGNOFF_OUT).log $(SIGNOFF_OUT)_steps.txt
	@mkdir -p $(dir $(SIGNOFF_OUT))
	@for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  keep="$(SIGNOFF_KEEP)"; test $$step = final && keep=""; \
	  if $(MAKE) --no-print-directory $$keep $$step; then result=PASS; else result=FAIL; fi; \
	  if test $$step = signoff-run && test $$result = PASS; then \
	    result=$$(tail -n 1 $(SIGNOFF_OUT).log | sed -n 's/^SIGNOFF \([A-Z]*\).*/\1/p'); \
	    test -n "$$result" || result=FAIL; \
	  fi; \
	  echo "$$step $$result" >> $(SIGNOFF_OUT)_steps.txt; \
	done
	@echo "== summary"; cat $(SIGNOFF_OUT)_steps.txt; tail -n 1 $(SIGNOFF_OUT).log 2>/dev/null; \
	! grep -q ' FAIL$$' $(SIGNOFF_OUT)_steps.txt

# the verdict decides, so that OPEN passes with its pending rows and a run that ends without one fails
signoff-run: $(if $(filter jlead,$(REVISION)),$(JLEAD_RTL) $(JLEAD)/src/tb/ltl_tb.sv)
	@mkdir -p $(dir $(SIGNOFF_OUT))
	signoff run $(SIGNOFF_CONFIG_$(REVISION)) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) 2>&1 | tee $(SIGNOFF_OUT).log
	@tail -n 1 $(SIGNOFF_OUT).log | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'

# picture for the README
# the routed picture, shrunk to a size that reads on a page
doc/layout.png: $(BUILD)/final.png
	convert $< -resize 800x -colors 32 $@

# the J-lead change's spares and nets in the bank beside the tracker's check stage
PICTURE_BANK_AREA := $(shell sed -n 's/^set picture_bank_area {\(.*\)}$$/\1/p' flow/settings.tcl)
doc/jlead_bank.png: $(JLEAD)/final.def flow/picture.tcl flow/settings.tcl
	PICTURE_DEF=$(JLEAD)/final.def PICTURE=$(JLEAD)/bank.png PICTURE_SPARES=1 PICTURE_AREA="$(PICTURE_BANK_AREA)" \
	  $(call draw,$(JLEAD)/bank_picture.log)
	convert $(JLEAD)/bank.png -resize 800x -colors 32 $@
