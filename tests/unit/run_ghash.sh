#!/usr/bin/env bash
# GHASH unit test runner
set -euo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
build=$repo/build/unit_ghash
seed=${GHASH_SEED:-1}
mkdir -p "$build"

echo "run_ghash: generating reference cases, seed $seed"
python3 "$repo/tests/unit/ghash_ref.py" --seed "$seed" --out "$build/cases.hex"

echo "run_ghash: building with Verilator"
verilator --binary --timing --timescale 1ns/1ps -j 2 -Wall -Wno-DECLFILENAME \
  --top-module ghash_tb --Mdir "$build/obj" -o ghash_tb \
  "$repo/rtl/brume_ghash.sv" \
  "$repo/rtl/brume_tag.sv" \
  "$repo/tests/unit/clock_gate_model.sv" \
  "$repo/tests/unit/ghash_tb.sv" > "$build/build.log" 2>&1 || {
  tail -n 40 "$build/build.log"
  echo "run_ghash: FAIL, build error"
  exit 1
}

echo "run_ghash: running the bench"
status=0
"$build/obj/ghash_tb" +cases="$build/cases.hex" 2>&1 | tee "$build/run.log" || status=$?
if [ "$status" -ne 0 ] || ! grep -q "ghash_tb: PASS" "$build/run.log"; then
  echo "run_ghash: FAIL, bench reported misses"
  exit 1
fi

# Probe the verdict assertion at its limit and one cycle past it
echo "run_ghash: running the verdict latency probe at 22 cycles"
status=0
"$build/obj/ghash_tb" +verdict_delay=22 2>&1 | tee "$build/probe22.log" || status=$?
if [ "$status" -ne 0 ] || ! grep -q "ghash_tb: PASS" "$build/probe22.log"; then
  echo "run_ghash: FAIL, a verdict 22 cycles after the tag was refused"
  exit 1
fi

echo "run_ghash: running the verdict latency probe at 23 cycles, expecting verdict_in_time to fire"
status=0
"$build/obj/ghash_tb" +verdict_delay=23 2>&1 | tee "$build/probe23.log" || status=$?
if [ "$status" -eq 0 ] || ! grep -q "verdict_in_time" "$build/probe23.log"; then
  echo "run_ghash: FAIL, verdict_in_time did not fire on a verdict 23 cycles after the tag"
  exit 1
fi

echo "run_ghash: PASS"
