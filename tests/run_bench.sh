#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

cases=${BENCH_CASES:-tests/cases}
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# both revisions unless one design file is given
if [ -n "${DESIGN_JSON:-}" ]; then
  designs=("$DESIGN_JSON")
else
  designs=(design.json eco/jlead.json)
fi

# the kit's clock gate model, a latch primitive, does not gate correctly in Verilator
models=(
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  tb/models/sg13g2_slgcp_1.v
)

# the tests of a run, +test=NAME or +test=NAME1+NAME2
tests_of() {
  echo "$1" | sed -n 's/.*+test=\([^ ]*\).*/\1/p' | tr '+' ' '
}

json_list() {
  python3 -c 'import json,sys; value=json.load(open(sys.argv[1]))
for key in sys.argv[2:]: value=value[key]
print("\n".join(value))' "$@"
}

passed=0
failed=0
simulated=0

bench_design() {
  local design=$1
  local build=$2
  local period rtl bench runs elsewhere folder name named other run test log missing start status
  local milliseconds seconds verdict first design_simulated=0

  if [ ! -f "$design" ]; then
    echo "FAIL $design: missing"
    failed=$((failed + 1))
    return
  fi

  # the core clock's period: the design file's first clock, unless PERIOD_NS is given
  period=${PERIOD_NS:-$(python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")}

  mapfile -t rtl < <(json_list "$design" files)
  mapfile -t bench < <(json_list "$design" bench files)
  mapfile -t runs < <(json_list "$design" bench plusargs)

  # a case folder that no run of the design file names runs alone, unless the design file of another revision names it
  mapfile -t elsewhere < <(python3 -c '
import json, os, sys
for path in sys.argv[2:]:
    if os.path.realpath(path) == os.path.realpath(sys.argv[1]):
        continue
    for run in json.load(open(path))["bench"]["plusargs"]:
        for word in run.split():
            if word.startswith("+test="):
                print("\n".join(word[len("+test="):].split("+")))
' "$design" design.json eco/*.json)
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
  echo "$design, $period ns unless a run gives its own period"

  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      --x-initial unique --x-assign unique +define+FUNCTIONAL -Irtl -j 2 --Mdir "$build" --top-module ltl_tb \
      "${rtl[@]}" "${models[@]}" "${bench[@]}" > "$build/build.log" 2>&1; then
    grep -E '%Error' "$build/build.log" | head -20
    echo "FAIL $design: build failed, see $build/build.log"
    failed=$((failed + ${#runs[@]}))
    return
  fi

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

    # the design file's period goes last, as the sign-off command adds it, so a run's own period comes first and wins
    start=$(date +%s%N)
    # shellcheck disable=SC2086
    "$build/Vltl_tb" $run +cases=$cases +period_ns=$period > "$log" 2>&1
    status=$?
    milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
    design_simulated=$((design_simulated + milliseconds))
    seconds=$(printf '%d.%01d' $((milliseconds / 1000)) $((milliseconds % 1000 / 100)))
    verdict=$(grep -v '^- ' "$log" | tail -n 1)
    if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
      printf 'PASS %-95s %6s s\n' "$run" "$seconds"
      passed=$((passed + 1))
    else
      first=$(grep -m 1 'BENCH FAIL\|%Error' "$log")
      printf 'FAIL %-95s %6s s  %s\n' "$run" "$seconds" "${first:-$verdict}"
      failed=$((failed + 1))
    fi
  done

  printf '%s: %d runs, %d.%01d s of simulation\n' "$design" "${#runs[@]}" $((design_simulated / 1000)) \
    $((design_simulated % 1000 / 100))
  simulated=$((simulated + design_simulated))
}

for design in "${designs[@]}"; do
  build=${BENCH_BUILD:-build/bench}/$(basename "$design" .json)

  # the J-lead revision's sources are the base's with the change's patch
  if grep -q 'build/jlead/src/' "$design" && ! make -s REVISION=jlead build/jlead/src/tb/ltl_tb.sv > /dev/null; then
    echo "FAIL $design: the J-lead sources could not be made"
    failed=$((failed + 1))
    continue
  fi

  bench_design "$design" "$build"
done

echo "$passed passed, $failed failed, $((simulated / 1000)).$((simulated % 1000 / 100)) s of simulation"
[ $failed -eq 0 ]
