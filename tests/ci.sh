#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
cores=${CI_CORES:-8}
passed=0
failed=0
begin=$SECONDS

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}

signoff_run() {
  local out=$1
  shift
  signoff run signoff/ltl.toml -j "$cores" --out "$out" "$@"
}

step model python3 -m pytest -q -p no:cacheprovider model/test_model.py
step cases make cases-check
step function signoff_run build/ci/signoff-function --only lock,design,bench,coverage,mutants
step bench bash tests/run_bench.sh
step layout make gpl
step floorplan make check-floorplan
step floorplan_bad make check-floorplan-fails
step equivalence make equivalence
step gating make gating-proof
step gating_bad make gating-proof-fails
step timing_proof make timing-proof
step timing_proof_bad make timing-proof-fails
step early signoff_run build/ci/signoff-early --early build/ltl/5_1_global_place.def
step jlead_sources make REVISION=jlead build/jlead/src/tb/ltl_tb.sv
step jlead_function signoff run signoff/ltl_eco.toml -j "$cores" --out build/ci/signoff-jlead --only design,bench,coverage

echo "total $((SECONDS - begin)) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
