CHECKER := eqcheck
REFERENCE := gatesyn ref

# reference of the text without the scan outputs, which also leave the netlist's copy
# arguments: top, file that lists the libraries, reference file, sources
equivalence_reference = $(REFERENCE) --top $(1) $$(sed 's/^/--lib /' $(2)) --remove-port scan_out \
  --findings $(3).findings -o $(3) $(4) > $(3).log 2>&1

# job from tools/equiv.yaml
# the reference reads past the end of some arrays as x, so golden_x is dont_care
# both clocks are listed, so control_rule is off and crossings stay with the crossing check of sign-off
# scan_en is held at 0, and both resets start the run for three clocks, the shortest reset of the specification
# arguments: file that lists the libraries, job file
equivalence_job = sed -e "s|@LIBERTY@|$$(sed "s/.*/'&'/" $(1) | paste -sd, -)|" -e "s|@THREADS@|$(THREADS)|" \
  tools/equiv.yaml > $(2)

# the checker refuses paths through links and inputs in its working folder
# so it runs in the real build folder, with the job and netlists one folder below and the synthesis stages beside them
# arguments: build folder, job file relative to it, log
equivalence_check = (cd $(1) && cd "$$(pwd -P)" && $(CHECKER) --config $(2) > $(3) 2>&1)
