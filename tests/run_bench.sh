#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

build=${BENCH_BUILD:-build/bench}
design=${DESIGN_JSON:-design.json}
cases=${BENCH_CASES:-tests/cases}
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

if [ ! -f "$design" ]; then
  echo "missing $design"
  exit 1
fi

# the core clock's period: the design file's first clock, unless PERIOD_NS is given
period=${PERIOD_NS:-$(python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")}

# file lists and runs
mapfile -t rtl < <(python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
mapfile -t bench < <(python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
mapfile -t runs < <(python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")

# the tests of a run, +test=NAME or +test=NAME1+NAME2
tests_of() {
  echo "$1" | sed -n 's/.*+test=\([^ ]*\).*/\1/p' | tr '+' ' '
}

# a case folder that no run of design.json names runs alone, unless the design file of another revision names it
mapfile -t elsewhere < <(python3 -c '
import json, os, sys
for path in sys.argv[2:]:
    if os.path.realpath(path) == os.path.realpath(sys.argv[1]):
        continue
    for run in json.load(open(path))["bench"]["plusargs"]:
        for word in run.split():
            if word.startswith("+test="):
                print("\n".join(word[len("+test="):].split("+")))
' "$design" eco/*.json)
for folder in "$cases"/*/; do
  [ -d "$folder" ] || continue
  name=$(basename "$folder")
  named=0
  for other in "${elsewhere[@]}"; do
    [ "$other" = "$name" ] && named=1
  done
  for run in "${runs[@]}"; do
    for test in $(tests_of "$run"); do
      [ "$test" = "$name" ] && named=1
    done
  done
  if [ $named -eq 0 ]; then
    runs+=("+test=$name")
  fi
done

mkdir -p "$build"

# the kit's clock gate model, a latch primitive, does not gate correctly in Verilator
models=(
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  tb/models/sg13g2_slgcp_1.v
)

# build
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --x-initial unique --x-assign unique +define+FUNCTIONAL -Irtl -j 2 --Mdir "$build" --top-module ltl_tb \
    "${rtl[@]}" "${models[@]}" "${bench[@]}" > "$build/build.log" 2>&1; then
  grep -E '%Error' "$build/build.log" | head -20
  echo "build failed, see $build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

passed=0
failed=0
for run in "${runs[@]}"; do
  tests=$(tests_of "$run")
  log="$build/$(echo "$run" | tr -c 'A-Za-z0-9_=+-' '_').log"
  missing=""
  for test in $tests; do
    [ -d "$cases/$test" ] || missing="$missing $cases/$test"
  done
  if [ -z "$tests" ] || [ -n "$missing" ]; then
    echo "FAIL $run: no case folder${missing:- named}"
    failed=$((failed + 1))
    continue
  fi
  start=$(date +%s%N)
  # shellcheck disable=SC2086
  "$build/Vltl_tb" $run +cases=$cases +period_ns=$period > "$log" 2>&1
  status=$?
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
  seconds=$(printf '%d.%01d' $((milliseconds / 1000)) $((milliseconds % 1000 / 100)))
  verdict=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
    printf 'PASS %-50s %6s s\n' "$run" "$seconds"
    passed=$((passed + 1))
  else
    first=$(grep -m 1 'BENCH FAIL\|%Error' "$log")
    printf 'FAIL %-50s %6s s  %s\n' "$run" "$seconds" "${first:-$verdict}"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
