#!/usr/bin/env bash
# Test-mode pin watch run

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

# Take a netlist, or an RTL folder (rtl by default)
netlist=
rtl=rtl
if [ -d "${1:-rtl}" ]; then
  rtl=${1:-rtl}
  rtl=${rtl%/}
  rtl=${rtl#./}
else
  netlist=$1
fi
plusargs=(+test=scan +period_ns=8.333)

fail() {
  echo "pinwatch: FAIL $*"
  exit 1
}

# Check tools and inputs
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
for tool in verilator make timeout; do
  command -v "$tool" > /dev/null || fail "no $tool on the path"
done
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models=($sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v)
if [ -n "$netlist" ]; then
  design=("$netlist" tests/scan/sg13g2_slgcp_1.sv)
  build=build/pinwatch/netlist
elif [ "$rtl" = rtl ]; then
  design=(rtl/*.sv)
  build=build/pinwatch/rtl
else
  design=("$rtl"/*.sv)
  build=build/pinwatch/$(echo "$rtl" | sed 's|[^A-Za-z0-9._-]|_|g')
fi
sources=("${design[@]}" tb/brume_tb_fuse_bank.sv tb/brume_tb.sv)
for file in "${models[@]}" "${sources[@]}" tests/cases/small.key.hex tests/cases/small.stream.hex; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$build"

# Write the cell models of a netlist from Liberty
# The kit's cell Verilog does not build in Verilator, so the cells come from Liberty, as in the scan shift
# simulation, and the clock gate, which carries no function there, from its model.
if [ -n "$netlist" ]; then
  command -v yosys > /dev/null || fail "no yosys on the path"
  liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  [ -f "$liberty" ] || fail "missing $liberty"
  echo "pinwatch: writing cell models from $(basename "$liberty")"
  yosys -q -l "$build/cells.log" -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $build/cells.v" \
    > /dev/null || fail "yosys could not write the cell models"
  models=($sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v
    $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v "$build/cells.v")
fi

# Build the bench with the pin watchers
echo "pinwatch: building the bench on ${design[*]:0:1}${netlist:+ (netlist)} with Verilator on 2 threads in $build/obj_dir"
start=$(date +%s)
status=0
timeout 3600 verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps \
  +define+FUNCTIONAL -CFLAGS -O1 +define+BRUME_TB_PINS --Mdir "$build/obj_dir" --top-module brume_tb "${models[@]}" "${sources[@]}" \
  > "$build/build.log" 2>&1 || status=$?
if [ "$status" -ne 0 ]; then
  grep "^%Error" "$build/build.log" | head -20 || true
  [ "$status" -eq 124 ] && fail "the Verilator build timed out after 3600 s, see $build/build.log"
  fail "Verilator build, see $build/build.log"
fi
[ -x "$build/obj_dir/Vbrume_tb" ] || fail "the build left no $build/obj_dir/Vbrume_tb"
echo "pinwatch: built in $(( $(date +%s) - start )) s"

# Run the bench
echo "pinwatch: running Vbrume_tb ${plusargs[*]}"
log=$build/run.log
start=$(date +%s)
set +e
timeout 900 "$build/obj_dir/Vbrume_tb" "${plusargs[@]}" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
set -e
echo "pinwatch: the run took $(( $(date +%s) - start )) s"
[ "$status" -ne 124 ] || fail "the run timed out after 900 s"
[ "$status" -eq 0 ] || fail "the bench stopped with exit status $status"

# Take the verdict and the watchers' counts from the log
# Verilator prints its own report after $finish, in lines that begin with "- ".
last=$(grep -v "^- " "$log" | tail -n 1)
grep -q "^BENCH FAIL" "$log" && fail "the bench reported BENCH FAIL"
[ "$last" = "BENCH PASS" ] || fail "the run did not end with BENCH PASS (last line: $last)"
grep -q "12 SRAM macros watched, 0 reads in test mode" "$log" || fail "the log gives no count of 12 SRAM macros watched"
if [ -n "$netlist" ]; then
  grep -q "no reset synchronizer instance" "$log" || fail "the log gives no reset synchronizer count"
  echo "pinwatch: the netlist keeps no reset synchronizer instance, so only the SRAM pins were watched"
else
  grep -Eq "[1-9][0-9]* reset synchronizer outputs watched, 0 differ" "$log" || \
    fail "the log gives no reset synchronizer outputs watched"
fi
echo "pinwatch: PASS on ${netlist:-$rtl}"
