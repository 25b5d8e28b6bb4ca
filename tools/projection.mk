# projection unit, register by register
# the reference of the whole text is written as JSON too, which the cut reads
# arguments: file that lists the libraries, reference JSON, sources
projection_reference = $(REFERENCE) --top ltl $$(sed 's/^/--lib /' $(1)) --findings $(basename $(2)).findings \
  --json $(2) -o $(basename $(2)).v $(3) > $(basename $(2)).log 2>&1

# job from tools/projection.yaml
# registers are paired one to one and compared from every state, so no reset is named and an x of the text would have to
# match either value
# scan_en is held at 0, and the control rule is off, so glitches on the gated clocks and the reset stay with sign-off
# arguments: file that lists the libraries, module of the unit, job file
projection_job = sed -e "s|@LIBERTY@|$$(sed "s/.*/'&'/" $(1) | paste -sd, -)|" -e "s|@TOP@|$(2)|" \
  -e "s|@THREADS@|$(THREADS)|" tools/projection.yaml > $(3)

# verdict from the checker's own report
# arguments: report, summary of the cut, exit status of the checker
projection_verdict = python3 tools/projection_report.py --report $(1) --summary $(2) --status $(3)
