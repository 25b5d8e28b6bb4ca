# release 1.3's text of the intake as reference, against release 1.4's intake synthesized, from reset with scan_en held low
# the checker's verdict is kept, and the target fails unless it proves the pair equal
TIMING_PROOF_UNIT := ltl_intake
TIMING_PROOF_OLD := 7da1185
# later repairs of the intake's function, made in release 1.3's text so that the proof judges only the restructure
TIMING_PROOF_REPAIRS := $(CURDIR)/tests/gating_proof/ltl_intake_release13.patch
TIMING_PROOF_FILES := ltl_pkg.sv ltl_clock_gate.sv ltl_intake.sv
TIMING_PROOF_OUT := build/timing_proof
TIMING_PROOF_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TIMING_PROOF_THREADS := 3
# one term of the close line's enable changed in the copy that must fail
TIMING_PROOF_BAD := s/close_left <= 5'(CLOSE_STAGES - 1);/close_left <= 5'(CLOSE_STAGES - 2);/

# arguments: work folder, sed script applied to release 1.4's copy
timing_proof = rm -rf $(1) && mkdir -p $(1)/in $(1)/old $(1)/new && \
  for file in $(TIMING_PROOF_FILES); do git show $(TIMING_PROOF_OLD):rtl/$$file > $(1)/old/$$file && \
    sed -e "$(2)" rtl/$$file > $(1)/new/$$file; done && \
  patch -d $(1)/old -p2 -s --no-backup-if-mismatch -i $(TIMING_PROOF_REPAIRS) && \
  gatesyn ref --top $(TIMING_PROOF_UNIT) --lib $(TIMING_PROOF_LIBERTY) -o $(1)/in/reference.v \
    --findings $(1)/in/reference.findings $(addprefix $(1)/old/,$(TIMING_PROOF_FILES)) > $(1)/reference.log 2>&1 && \
  gatesyn --top $(TIMING_PROOF_UNIT) --lib $(TIMING_PROOF_LIBERTY) --threads $(TIMING_PROOF_THREADS) --same-polarity \
    -o $(1)/in/netlist.v $(addprefix $(1)/new/,$(TIMING_PROOF_FILES)) > $(1)/netlist.log 2>&1 && \
  sed -e "s|@UNIT@|$(TIMING_PROOF_UNIT)|" -e "s|@LIBERTY@|$(TIMING_PROOF_LIBERTY)|" -e "s|@THREADS@|$(TIMING_PROOF_THREADS)|" \
    tools/timing_proof.yaml > $(1)/job.yaml && \
  (cd $(1) && cd "$$(pwd -P)" && eqcheck --config job.yaml > check.out 2>&1)

.PHONY: timing-proof timing-proof-fails

timing-proof:
	@$(call timing_proof,$(TIMING_PROOF_OUT)/intake,); status=$$?; grep -h 'Verdict' $(TIMING_PROOF_OUT)/intake/check.out; \
	  exit $$status

# the copy with one enable term changed must be found not equal (exit 1), not merely unproved
timing-proof-fails:
	@grep -q "close_left <= 5'(CLOSE_STAGES - 1);" rtl/ltl_intake.sv || { echo "the changed term is not in rtl/ltl_intake.sv"; exit 1; }
	@$(call timing_proof,$(TIMING_PROOF_OUT)/intake_bad,$(TIMING_PROOF_BAD)); status=$$?; \
	  grep -h 'Verdict' $(TIMING_PROOF_OUT)/intake_bad/check.out; test $$status -eq 1 && echo "the changed copy is found not equal"
