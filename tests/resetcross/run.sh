#!/usr/bin/env bash
# Reset-domain crossing test in Icarus

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
time_limit=${RESETCROSS_TIMEOUT:-1800}
cases=4

fail() {
  echo "reset_cross: FAIL $*"
  exit 1
}

# Resolve the RTL folder from the caller's folder
if [ $# -gt 0 ]; then
  [ -d "$1" ] || fail "no RTL folder $1"
  rtl=$(cd "$1" && pwd -P)
else
  rtl=$(cd "$root/rtl" && pwd -P)
fi
cd "$root"

# Name the build folder after the revision
final_rtl=$(cd build/final/rtl 2> /dev/null && pwd -P || true)
if [ "$rtl" = "$(pwd -P)/rtl" ]; then
  name=base
elif [ -n "$final_rtl" ] && [ "$rtl" = "$final_rtl" ]; then
  name=final
else
  name=$(printf '%s' "${rtl#/}" | tr -c 'A-Za-z0-9.-' '_')
fi
build=build/resetcross/$name

# Check tools and inputs
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
for tool in iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "no $tool on the path"
done
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v")
bench=(tb/brume_tb_fuse_bank.sv tests/resetcross/reset_cross_tb.sv)
for file in "${models[@]}" "${bench[@]}" tests/cases/small.key.hex tests/cases/small.stream.hex; do
  [ -f "$file" ] || fail "missing $file"
done
compgen -G "$rtl/*.sv" > /dev/null || fail "no .sv files in $rtl"
mkdir -p "$build"
rm -f "$build/reset_cross.vvp" "$build/run.log"
echo "reset_cross: RTL $rtl, build folder $build"

# Take the bench's defines, each a -DNAME=value word with no space inside
# Older RTL names the request reset and the action input differently, so the
# bench takes them from RESETCROSS_REQUEST_RESET and RESETCROSS_ACTION_INPUT.
read -r -a defines <<< "${RESETCROSS_DEFINES:-}"
for define in "${defines[@]}"; do
  [[ "$define" =~ ^-D[A-Za-z_][A-Za-z0-9_]*(=.+)?$ ]] || fail "cannot parse \"$define\" in RESETCROSS_DEFINES"
done
[ ${#defines[@]} -eq 0 ] || echo "reset_cross: defines ${defines[*]}"

# Compile the RTL with the kit's cell and SRAM models
echo "reset_cross: compiling"
start=$(date +%s)
iverilog -g2012 -DFUNCTIONAL "${defines[@]}" -o "$build/reset_cross.vvp" -s reset_cross_tb "${models[@]}" "$rtl"/*.sv \
  "${bench[@]}" > "$build/compile.log" 2>&1 || { cat "$build/compile.log"; fail "compile, see $build/compile.log"; }
[ -f "$build/reset_cross.vvp" ] || fail "the compile left no $build/reset_cross.vvp"
echo "reset_cross: compiled in $(( $(date +%s) - start )) s"

# Simulate the cases
echo "reset_cross: simulating, at most $time_limit s"
start=$(date +%s)
set +e
timeout "$time_limit" vvp -n "$build/reset_cross.vvp" 2>&1 | tee "$build/run.log"
status=${PIPESTATUS[0]}
set -e
echo "reset_cross: simulated in $(( $(date +%s) - start )) s"
[ "$status" -ne 124 ] || fail "the simulation timed out after $time_limit s"
[ "$status" -eq 0 ] || fail "vvp ended with exit status $status"

# Pass only on the closing line of a finished run
grep -q "^reset_cross: [0-9]* passed, [0-9]* failed$" "$build/run.log" || fail "the run printed no closing line"
closing=$(grep "^reset_cross: [0-9]* passed, [0-9]* failed$" "$build/run.log" | tail -n 1)
[ "$closing" = "reset_cross: $cases passed, 0 failed" ] || fail "the bench closed with \"$closing\", all $cases cases must pass"
echo "reset_cross: PASS"
