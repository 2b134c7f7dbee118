#!/usr/bin/env bash
# One-edge test mode bench run

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

# Take the RTL folder, rtl by default, with a build folder for each
rtl=${1:-rtl}
rtl=${rtl%/}
rtl=${rtl#./}
if [ "$rtl" = rtl ]; then
  build=build/scanpulse
else
  build=build/scanpulse/$(echo "$rtl" | sed 's|[^A-Za-z0-9._-]|_|g')
fi
plusargs=(+test=scanpulse +period_ns=8.333)

fail() {
  echo "scanpulse: FAIL $*"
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
[ -d "$rtl" ] || fail "no RTL folder $rtl"
sources=("$rtl"/*.sv tb/brume_tb_fuse_bank.sv tb/brume_tb.sv)
for file in "${models[@]}" "${sources[@]}" tests/cases/small.key.hex tests/cases/small.stream.hex; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$build"

# Build the bench
echo "scanpulse: building the bench on $rtl with Verilator on 2 threads in $build/obj_dir"
start=$(date +%s)
status=0
timeout 3600 verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps +define+FUNCTIONAL \
  --Mdir "$build/obj_dir" --top-module brume_tb "${models[@]}" "${sources[@]}" > "$build/build.log" 2>&1 || status=$?
if [ "$status" -ne 0 ]; then
  grep "^%Error" "$build/build.log" | head -20 || true
  [ "$status" -eq 124 ] && fail "the Verilator build timed out after 3600 s, see $build/build.log"
  fail "Verilator build, see $build/build.log"
fi
[ -x "$build/obj_dir/Vbrume_tb" ] || fail "the build left no $build/obj_dir/Vbrume_tb"
echo "scanpulse: built in $(( $(date +%s) - start )) s"

# Run the bench
echo "scanpulse: running Vbrume_tb ${plusargs[*]}"
log=$build/run.log
start=$(date +%s)
set +e
timeout 600 "$build/obj_dir/Vbrume_tb" "${plusargs[@]}" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
set -e
echo "scanpulse: the run took $(( $(date +%s) - start )) s"
[ "$status" -ne 124 ] || fail "the run timed out after 600 s"
[ "$status" -eq 0 ] || fail "the bench stopped with exit status $status"

# Take the verdict from the bench's last line
# Verilator prints its own report after $finish, in lines that begin with "- ".
last=$(grep -v "^- " "$log" | tail -n 1)
if grep -q "^BENCH FAIL" "$log"; then
  fail "the bench reported BENCH FAIL"
fi
[ "$last" = "BENCH PASS" ] || fail "the run did not end with BENCH PASS (last line: $last)"
echo "scanpulse: PASS on $rtl"
