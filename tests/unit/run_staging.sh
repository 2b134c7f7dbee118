#!/bin/sh
# Staging unit bench runner
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit_staging
rtl=${RTL_DIR:-$root/rtl}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
seed=${SEED:-1}

# Check the tools and models
command -v verilator >/dev/null || { echo "run_staging: FAIL, verilator not found"; exit 1; }
for file in "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
    [ -f "$file" ] || { echo "run_staging: FAIL, missing $file"; exit 1; }
done

# Build the bench
echo "run_staging: building in $build from $rtl"
mkdir -p "$build"
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
    +define+FUNCTIONAL --top-module staging_tb -Mdir "$build/obj" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$root/tests/unit/clock_gate_model.sv" \
    "$rtl/brume_sram_512x64.sv" \
    "$rtl/brume_sram_256x32.sv" \
    "$rtl/brume_staging.sv" \
    "$rtl/brume_slots.sv" \
    "$rtl/brume_frame_writer.sv" \
    "$root/tests/unit/staging_tb.sv" > "$build/build.log" 2>&1 || { cat "$build/build.log"; echo "run_staging: FAIL, build"; exit 1; }
grep -E '%Warning' "$build/build.log" | grep -v "$sram" || true

# Run it
echo "run_staging: running with seed $seed"
status=0
"$build/obj/Vstaging_tb" +verilator+seed+"$seed" | tee "$build/run.log" || status=$?
if [ "$status" -ne 0 ] || ! grep -q '^staging_tb: PASS' "$build/run.log"; then
    echo "run_staging: FAIL"
    exit 1
fi
echo "run_staging: PASS"
