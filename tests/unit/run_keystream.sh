#!/usr/bin/env bash
# Keystream unit test runner

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit_keystream
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sources=(
  "$root/rtl/brume_aes_sbox.sv"
  "$root/rtl/brume_aes_engine.sv"
  "$root/rtl/brume_keystream.sv"
  "$root/rtl/brume_clock_gate.sv"
  "$cells/sg13g2_stdcell.v"
  "$cells/sg13g2_udp.v"
)

# Check inputs
for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "run_keystream: FAIL missing $file"
    exit 1
  fi
done
mkdir -p "$build"

# Write expected values
python3 "$root/tests/unit/aes_ref.py" "$build/keystream_vectors.hex"

# Silence the cell library only
cat > "$build/cells.vlt" <<VLT
\`verilator_config
lint_off -file "$cells/*"
VLT

# Lint RTL
for engines in 1 2; do
  echo "run_keystream: lint with NUM_ENGINES=$engines"
  verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/10ps -GNUM_ENGINES=$engines --top-module brume_keystream \
    "$build/cells.vlt" "${sources[@]}"
done

# Build and run the bench
for engines in 1 2; do
  echo "run_keystream: build with NUM_ENGINES=$engines"
  verilator --binary --timing -j 2 -Wall -Wno-SPECIFYIGN --timescale 1ns/10ps -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
    -GNUM_ENGINES=$engines -GVECTORS="\"$build/keystream_vectors.hex\"" \
    --top-module keystream_tb --Mdir "$build/obj_$engines" -o keystream_tb \
    "$build/cells.vlt" "${sources[@]}" "$root/tests/unit/keystream_tb.sv" > "$build/build_$engines.log"
  echo "run_keystream: run with NUM_ENGINES=$engines"
  "$build/obj_$engines/keystream_tb" | tee "$build/run_$engines.log"
  grep -q "^keystream_tb: PASS" "$build/run_$engines.log"
done
echo "run_keystream: PASS"
