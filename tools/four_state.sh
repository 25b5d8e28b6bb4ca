#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

if [ $# -lt 2 ]; then
  echo "usage: $0 BUILD SOURCE..."
  exit 2
fi
build=$1
shift
threads=${CHECK_THREADS:-4}
scope="the RTL in $# files"
if [ $# -eq 1 ]; then
  scope=$1
fi

fail() {
  echo "FOUR STATE FAIL: $*"
  exit 1
}

# inputs and tools
command -v poppy > /dev/null || fail "no poppy on the path"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
  "$cells/sg13g2_stdcell.v"
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
for file in tests/four_state/four_state_tb.sv "$@" "$cells/sg13g2_udp.v" "${models[@]}"; do
  [ -s "$file" ] || fail "missing $file"
done
mkdir -p "$build"

# file list
# the kit's cells are read as a library, so that the unused ones are not taken as tops
{
  echo "--timescale 1ns/1ps"
  echo "+define+FUNCTIONAL"
  echo "$cells/sg13g2_udp.v"
  echo tests/four_state/four_state_tb.sv
  printf '%s\n' "$@"
  printf -- '-v %s\n' "${models[@]}"
} > "$build/files.f"

# the timeout is in ticks of 1 ps
timeout 900 poppy sim -f "$build/files.f" --top four_state_tb --threads 1 --build-threads "$threads" -nospecify \
  -timeout 100000000 --seed 1 > "$build/sim.log" 2>&1
status=$?
grep -m 5 'unknown output' "$build/sim.log"
result=$(grep -m 1 '^FOUR STATE' "$build/sim.log")
if [ $status -ne 0 ] || [[ "$result" != "FOUR STATE PASS"* ]]; then
  fail "${result#FOUR STATE FAIL: }${result:+, }exit status $status, see $build/sim.log"
fi
echo "$result, on $scope"
