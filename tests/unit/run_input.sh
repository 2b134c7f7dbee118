#!/bin/bash
# Input unit bench runner
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build="$root/build/unit_input"
rtl="${RTL_DIR:-$root/rtl}"
seed="${1:-1}"

mkdir -p "$build"

echo "building the input unit bench in $build"
verilator --binary --timing -j 2 -Wno-fatal -Wno-DECLFILENAME \
  --top-module input_tb -Mdir "$build/obj" \
  "$rtl/brume_sync.sv" \
  "$rtl/brume_reset_sync.sv" \
  "$rtl/brume_clock_gate.sv" \
  "$rtl/brume_cfg_fifo.sv" \
  "$rtl/brume_input_handshake.sv" \
  "$rtl/brume_input_sequencer.sv" \
  "$rtl/brume_input.sv" \
  "$rtl/brume_key_loader.sv" \
  "$here/input_clock_gate_model.sv" \
  "$here/input_tb.sv" > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; echo "build failed"; exit 1; }

echo "running with seed $seed"
stdbuf -oL "$build/obj/Vinput_tb" +seed="$seed" "${@:2}" | tee "$build/run_$seed.log"
grep -q '^PASS input unit bench' "$build/run_$seed.log"
