#!/usr/bin/env bash
# Four-state reset check of the RTL in Icarus
set -euo pipefail
cd "$(dirname "$0")/../.."

# Take the RTL folder, then the plusargs
rtl=rtl
if [ $# -gt 0 ] && [ "${1#+}" = "$1" ]; then
  rtl=${1%/}
  rtl=${rtl#./}
  shift
fi
if [ "$rtl" = rtl ]; then
  build=build/xprop
else
  build=build/xprop/$(echo "$rtl" | sed 's|[^A-Za-z0-9._-]|_|g')
fi
sources=("$rtl"/*.sv)
[ -f "${sources[0]}" ] || { echo "reset_x: FAIL no .sv files in $rtl"; exit 1; }
mkdir -p "$build"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

echo "reset_x: compiling $rtl with the kit's cell and SRAM models in $build"
iverilog -g2012 -DFUNCTIONAL -o "$build/reset_x.vvp" -s reset_x_tb \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "${sources[@]}" tests/xprop/reset_x_tb.sv \
  > "$build/compile.log" 2>&1 || { cat "$build/compile.log"; echo "reset_x: compile failed"; exit 1; }

echo "reset_x: simulating"
vvp -n "$build/reset_x.vvp" "$@" | tee "$build/run.log"

# Pass only on the closing line of a finished run
grep -qx "reset_x: 1 passed, 0 failed" "$build/run.log" || { echo "reset_x: FAIL on $rtl"; exit 1; }
echo "reset_x: PASS on $rtl"
