#!/usr/bin/env bash
# Four-state reset check of the RTL in Icarus
set -euo pipefail
cd "$(dirname "$0")/../.."

build=build/xprop
mkdir -p "$build"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

echo "reset_x: compiling the RTL with the kit's cell and SRAM models"
iverilog -g2012 -DFUNCTIONAL -o "$build/reset_x.vvp" -s reset_x_tb \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v" rtl/*.sv tests/xprop/reset_x_tb.sv \
  > "$build/compile.log" 2>&1 || { cat "$build/compile.log"; echo "reset_x: compile failed"; exit 1; }

echo "reset_x: simulating"
vvp -n "$build/reset_x.vvp" "$@" | tee "$build/run.log"

# Pass only on the closing line of a finished run
grep -qx "reset_x: 1 passed, 0 failed" "$build/run.log"
