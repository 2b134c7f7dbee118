#!/usr/bin/env bash
# Scan shift simulation runner

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

netlist=${1:-build/flow/final.v}
shift || true
plusargs=("$@")
build=build/scan/$(basename "$netlist" .v)
mode=normal
if [[ " ${plusargs[*]:-} " == *" +bypass_clear "* ]]; then
  mode=bypass_clear
fi
case_name=tests/cases/small
key=$case_name.key.hex
words=52
threads=4
memories=(RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist)

fail() {
  echo "scan-shift: FAIL $*"
  exit 1
}

# Check tools and inputs
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
for tool in python3 yosys verilator; do
  command -v "$tool" > /dev/null || fail "no $tool on the path"
done
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cell_liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
memory_models=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
memory_liberty=()
for memory in "${memories[@]}"; do
  memory_models+=("$kit/sg13g2_sram/verilog/$memory.v")
  memory_liberty+=(--liberty "$kit/sg13g2_sram/lib/${memory}_typ_1p20V_25C.lib")
done
sources=(tests/scan/scan_shift_tb.sv tests/scan/sg13g2_slgcp_1.sv tb/brume_tb_fuse_bank.sv)
for file in "$netlist" "$cell_liberty" "$key" "$case_name.stream.hex" "$case_name.frames.hex" "${memory_models[@]}" "${sources[@]}" \
  tests/scan/trace_chains.py tests/scan/check_unload.py tests/unit/aes_ref.py; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$build"
echo "scan-shift: netlist $netlist, build folder $build, mode $mode"

# Trace the chains
# A failed trace still runs the bench on what was traced, so that a broken
# chain also shows in its flush, and fails the run at the end.
rm -f "$build/chains.txt" "$build/chains.json" "$build/clear_bypass.svh"
python3 tests/scan/trace_chains.py "$netlist" --liberty "$cell_liberty" "${memory_liberty[@]}" \
  --output "$build" | tee "$build/trace.log" || true
trace=PASS
if ! grep -q "^trace: PASS" "$build/trace.log"; then
  trace=FAIL
  [ -f "$build/chains.json" ] || fail "chain trace of $netlist"
  echo "scan-shift: the chain trace failed, the bench runs on the chains as traced"
fi

# Write the cell models from Liberty
# The clock gates carry no function in Liberty, so Yosys leaves them out and
# the bench brings its own model.
echo "scan-shift: writing cell models from $(basename "$cell_liberty")"
yosys -q -l "$build/cells.log" -p "read_liberty -ignore_miss_func $cell_liberty; write_verilog -noattr $build/cells.v" \
  > /dev/null || fail "yosys could not write the cell models"
grep "^Ignoring cell" "$build/cells.log" | sed 's/^/scan-shift: yosys: /' || true

# Build the bench, unless its inputs are unchanged
stamp=$(cat "$netlist" "$build/cells.v" "$build/clear_bypass.svh" "${sources[@]}" "${memory_models[@]}" | sha256sum | cut -d' ' -f1)
if [ -x "$build/obj/scan_shift_tb" ] && [ "$(cat "$build/obj/stamp" 2> /dev/null)" = "$stamp" ]; then
  echo "scan-shift: bench is up to date"
else
  echo "scan-shift: building the bench with Verilator on $threads threads"
  rm -rf "$build/obj"
  start=$(date +%s)
  verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --timescale 1ns/1ps +define+FUNCTIONAL -CFLAGS -O1 -I"$build" \
    --top-module scan_shift_tb --Mdir "$build/obj" -o scan_shift_tb \
    "$build/cells.v" "${memory_models[@]}" "$netlist" "${sources[@]}" > "$build/build.log" 2>&1 || {
    grep "^%Error" "$build/build.log" | head -20
    fail "Verilator build, see $build/build.log"
  }
  echo "$stamp" > "$build/obj/stamp"
  echo "scan-shift: built in $(( $(date +%s) - start )) s"
fi

# Run the bench
results=$build/results_$mode.txt
rm -f "$results"
echo "scan-shift: running the bench"
set +e
timeout 1800 "$build/obj/scan_shift_tb" +chains="$build/chains.txt" +key="$key" +results="$results" \
  +stream="$case_name.stream.hex" +words="$words" "${plusargs[@]}" | tee "$build/run_$mode.log"
status=${PIPESTATUS[0]}
set -e
[ "$status" -eq 0 ] || fail "the bench stopped with exit status $status"
grep -q "^scan_shift_tb: DONE" "$build/run_$mode.log" || echo "scan-shift: the bench reported errors"
[ -f "$results" ] || fail "the bench wrote no results"

# Check flushes and the first unload
set +e
python3 tests/scan/check_unload.py --chains "$build/chains.json" --results "$results" --key "$key" \
  --frames "$case_name.frames.hex" \
  | tee "$build/check_$mode.log"
status=${PIPESTATUS[0]}
set -e
if [ "$trace" != PASS ]; then
  fail "chain trace of $netlist"
fi
if ! grep -q "^scan_shift_tb: DONE" "$build/run_$mode.log"; then
  fail "the bench reported errors on $netlist"
fi
if [ "$status" -ne 0 ] && ! tail -1 "$build/check_$mode.log" | grep -q "^scan-shift: FAIL"; then
  fail "the unload check stopped with exit status $status"
fi
exit "$status"
