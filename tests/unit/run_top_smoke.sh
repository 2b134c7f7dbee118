#!/usr/bin/env bash
# Top-level smoke test runner

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit_top
case_name=${1:-small}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell
memories=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram

models=(
  "$cells/verilog/sg13g2_udp.v"
  "$cells/verilog/sg13g2_stdcell.v"
  "$memories/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$memories/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$memories/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
)

# Check inputs
sources=("$root"/rtl/*.sv)
if [ ! -f "$root/rtl/brume.sv" ]; then
  echo "run_top_smoke: FAIL missing $root/rtl/brume.sv"
  exit 1
fi
for file in "${sources[@]}" "${models[@]}" "$root/tests/unit/top_smoke_tb.sv" "$root/tests/cases/$case_name.stream.hex"; do
  if [ ! -f "$file" ]; then
    echo "run_top_smoke: FAIL missing $file"
    exit 1
  fi
done
mkdir -p "$build"

# Silence the kit models only
cat > "$build/models.vlt" <<VLT
\`verilator_config
lint_off -file "$cells/verilog/*"
lint_off -file "$memories/verilog/*"
VLT

# Lint the design
# A lint failure is reported at the end, after the bench has run.
lint_result=PASS
echo "run_top_smoke: verilator lint of brume"
if ! verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/10ps +define+FUNCTIONAL --top-module brume \
  "$build/models.vlt" "${models[@]}" "${sources[@]}" > "$build/lint.log" 2>&1; then
  grep "^%" "$build/lint.log" | head -40
  echo "run_top_smoke: verilator lint FAIL"
  lint_result=FAIL
fi

echo "run_top_smoke: yosys elaboration of brume"
if ! yosys -q -l "$build/yosys.log" -p "read_liberty -lib $cells/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
  read_liberty -lib $memories/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib; \
  read_liberty -lib $memories/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib; \
  read_slang ${sources[*]}; hierarchy -check -top brume" > /dev/null 2>&1; then
  grep -iE "error|warning" "$build/yosys.log" | head -40
  echo "run_top_smoke: yosys elaboration FAIL"
  lint_result=FAIL
fi

# Build and run the bench
echo "run_top_smoke: build"
verilator --binary --timing -j 2 -Wall -Wno-SPECIFYIGN --timescale 1ns/10ps +define+FUNCTIONAL \
  -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-PROCASSINIT \
  --top-module top_smoke_tb --Mdir "$build/obj" -o top_smoke_tb \
  "$build/models.vlt" "${models[@]}" "${sources[@]}" "$root/tests/unit/top_smoke_tb.sv" > "$build/build.log" 2>&1 || {
  grep "^%" "$build/build.log" | head -40
  echo "run_top_smoke: FAIL build"
  exit 1
}

echo "run_top_smoke: run case $case_name"
"$build/obj/top_smoke_tb" +case="$root/tests/cases/$case_name" | tee "$build/run_$case_name.log"
if ! grep -q "^top_smoke_tb: PASS" "$build/run_$case_name.log"; then
  echo "run_top_smoke: FAIL bench"
  exit 1
fi
if [ "$lint_result" != PASS ]; then
  echo "run_top_smoke: FAIL lint"
  exit 1
fi
echo "run_top_smoke: PASS"
