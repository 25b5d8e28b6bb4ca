#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1

if [ $# -ne 3 ]; then
  echo "usage: $0 NETLIST CHAINS BUILD"
  exit 2
fi
netlist=$1
chains=$2
build=$3
threads=${CHECK_THREADS:-4}
seed=${SCAN_SEED:-1}

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

# inputs and tools
for file in "$netlist" "$chains"; do
  [ -s "$file" ] || fail "missing $file"
done
for tool in verilator yosys python3; do
  command -v "$tool" > /dev/null || fail "no $tool on the path"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cell_liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  tb/models/sg13g2_slgcp_1.v
)
for file in "$cell_liberty" "${models[@]}"; do
  [ -s "$file" ] || fail "missing $file"
done
mkdir -p "$build"

# cell models from the library
# the clock gate has no function that the reader takes, so it comes from its own model
yosys -q -p "read_liberty -ignore_miss_func $cell_liberty; write_verilog -noattr $build/cells.v" > "$build/cells.log" 2>&1 ||
  fail "cell models not written, see $build/cells.log"

# netlist as the simulator takes it
python3 tests/scan/prepare_netlist.py "$netlist" "$build/netlist.v" > "$build/netlist.log" 2>&1 ||
  fail "netlist not read, see $build/netlist.log"

# chain lengths
lengths=$(python3 - "$chains" <<'EOF'
import sys
positions = {}
for line in open(sys.argv[1]):
    chain, _, position, _ = line.split()
    positions.setdefault(int(chain), []).append(int(position))
if sorted(positions) != list(range(8)):
    sys.exit(f"chains {sorted(positions)} listed, 0 to 7 expected")
for chain in sorted(positions):
    if sorted(positions[chain]) != list(range(len(positions[chain]))):
        sys.exit(f"chain {chain} has gaps in its positions")
    print(f"+length{chain}={len(positions[chain])}")
EOF
) || fail "chain list $chains is not complete"

# build
# the netlist's C++ compiles in a quarter of the time without optimization, and the shift still runs in two seconds
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique +define+FUNCTIONAL \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" -j "$threads" --Mdir "$build/obj" --top-module scan_shift_tb \
    "$build/cells.v" "${models[@]}" "$build/netlist.v" tests/scan/scan_shift_tb.sv > "$build/build.log" 2>&1 ||
  fail "build failed, see $build/build.log"

# run
# shellcheck disable=SC2086
timeout 600 "$build/obj/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+"$seed" +seed="$seed" $lengths \
  > "$build/run.log" 2>&1
status=$?
grep '^chain ' "$build/run.log"
result=$(grep -m 1 '^SCAN SHIFT' "$build/run.log")
if [ $status -ne 0 ] || [[ "$result" != "SCAN SHIFT PASS"* ]]; then
  fail "${result#SCAN SHIFT FAIL: }${result:+, }exit status $status, see $build/run.log"
fi
echo "$result, on $netlist"
