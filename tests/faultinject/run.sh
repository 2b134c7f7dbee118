#!/usr/bin/env bash
# Fault-injection simulation runner

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

netlist=${1:-}
final=${FINAL_BUILD:-build/final}
build=${FAULTINJECT_BUILD:-build/faultinject}
patch_file=${FAULTINJECT_PATCH:-}
seed=${FAULTINJECT_SEED:-1}
phases=${FAULTINJECT_PHASES:-4}
site_step=${FAULTINJECT_SITE_STEP:-1}
live=${FAULTINJECT_LIVE:-1}
multi=${FAULTINJECT_MULTI:-400}
logic=${FAULTINJECT_LOGIC:-400}
campaign_timeout=${FAULTINJECT_TIMEOUT:-14400}
campaign=${FAULTINJECT_CAMPAIGN:-1}

fail() {
  echo "faultinject: FAIL $*"
  exit 1
}

# Check tools and inputs
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
for tool in verilator python3 patch timeout; do
  command -v "$tool" > /dev/null || fail "no $tool on the path"
done
[ -z "$netlist" ] || command -v yosys > /dev/null || fail "no yosys on the path"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
memories=($sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v)
rtl_models=("${memories[@]}" $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v)
bench=(tb/brume_tb_fuse_bank.sv tests/faultinject/faultinject_tb.sv)
watch=(tests/faultinject/faultinject_watch.sv tb/brume_tb_fuse_bank.sv tb/brume_tb.sv)
for file in "${rtl_models[@]}" "${bench[@]}" "${watch[@]}" tests/faultinject/write_sites.py \
  tests/faultinject/summarize.py design_final.json tests/cases/small.key.hex tests/cases/small.stream.hex \
  tests/cases/small.segments.hex tests/cases/small.frames.hex ${patch_file:+"$patch_file"} ${netlist:+"$netlist"}; do
  [ -f "$file" ] || fail "missing $file"
done
[ -n "$netlist" ] && { [ -f "$liberty" ] || fail "missing $liberty"; }
compgen -G "$final/rtl/*.sv" > /dev/null || fail "no final RTL in $final/rtl, run make final-rtl first"
mkdir -p "$build"
echo "faultinject: final RTL $final/rtl${patch_file:+ with $patch_file}${netlist:+, netlist $netlist}, build folder $build"

# Take a patched copy of the final RTL for a run that must fail
rtl=$final/rtl
if [ -n "$patch_file" ]; then
  rm -rf "$build/patched"
  mkdir -p "$build/patched"
  cp -r "$final/rtl" "$build/patched/rtl"
  patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -d "$build/patched" < "$patch_file" \
    > "$build/patch.log" 2>&1 || { cat "$build/patch.log"; fail "$patch_file does not apply to $final/rtl"; }
  rtl=$build/patched/rtl
  echo "faultinject: applied $patch_file"
fi

# Build a bench with Verilator on one thread
verilate() {
  local name=$1 folder=$2 top=$3
  shift 3
  echo "faultinject: building $name in $folder/obj_dir"
  local start status=0
  start=$(date +%s)
  timeout 3600 verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTIDRIVEN \
    --timescale 1ns/1ps +define+FUNCTIONAL -CFLAGS -O1 --Mdir "$folder/obj_dir" --top-module "$top" "$@" \
    > "$folder/build.log" 2>&1 || status=$?
  if [ "$status" -ne 0 ]; then
    grep -E "^%Error| error: " "$folder/build.log" | head -20 || true
    [ "$status" -eq 124 ] && fail "the build of $name timed out after 3600 s, see $folder/build.log"
    fail "the build of $name, see $folder/build.log"
  fi
  [ -x "$folder/obj_dir/V$top" ] || fail "the build of $name left no $folder/obj_dir/V$top"
  echo "faultinject: built $name in $(( $(date +%s) - start )) s"
}

# Run a bench, keeping its log
simulate() {
  local log=$1 limit=$2
  shift 2
  local start status=0
  start=$(date +%s)
  set +e
  timeout "$limit" "$@" > "$log" 2>&1
  status=$?
  set -e
  elapsed=$(( $(date +%s) - start ))
  [ "$status" -ne 124 ] || fail "$(basename "$1") ${*:2} timed out after $limit s, see $log"
  [ "$status" -eq 0 ] || fail "$(basename "$1") ${*:2} stopped with exit status $status, see $log"
}

# Write the site tables and the watcher's bind for the RTL
rtl_build=$build/rtl
mkdir -p "$rtl_build"
python3 tests/faultinject/write_sites.py --output "$rtl_build/faultinject_sites.svh" \
  --watch "$rtl_build/faultinject_bind.sv" || fail "the RTL site tables"
sites=$rtl_build/faultinject_sites.svh
bind=$rtl_build/faultinject_bind.sv
design=("$rtl"/*.sv)
models=("${rtl_models[@]}")
run_build=$rtl_build

# Write the cell models from Liberty and the tables for the netlist
# The kit's cell Verilog does not build in Verilator, so the cells come from Liberty, as in the scan shift
# simulation, and the clock gate, which carries no function there, from its model.
if [ -n "$netlist" ]; then
  run_build=$build/netlist
  mkdir -p "$run_build"
  echo "faultinject: writing cell models from $(basename "$liberty")"
  yosys -q -l "$run_build/cells.log" -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $run_build/cells.v" \
    > /dev/null || fail "yosys could not write the cell models"
  [ -f tests/scan/sg13g2_slgcp_1.sv ] || fail "missing tests/scan/sg13g2_slgcp_1.sv"
  python3 tests/faultinject/write_sites.py --output "$run_build/faultinject_sites.svh" \
    --watch "$run_build/faultinject_bind.sv" --netlist "$netlist" --cells "$run_build/cells.v" \
    || fail "the netlist site tables"
  sites=$run_build/faultinject_sites.svh
  bind=$run_build/faultinject_bind.sv
  design=("$netlist" tests/scan/sg13g2_slgcp_1.sv)
  models=("${memories[@]}" "$run_build/cells.v")
fi

# Build the injection bench on the RTL
# A netlist run takes its segment windows, liveness and register values from this bench's golden run.
reasons=()
if [ "$campaign" = 1 ]; then
  verilate "the RTL injection bench" "$rtl_build" faultinject_tb -I"$rtl_build" +define+FAULTINJECT_RTL \
    "${rtl_models[@]}" "$rtl"/*.sv "${bench[@]}"
  # The RTL's verdict-time assertion would stop a run whose fault delays the verdict, which the outcome already
  # counts.
  plusargs=(+seed="$seed" +phases="$phases" +site_step="$site_step" +live="$live" +multi="$multi" +logic="$logic"
    +verilator+noassert)
  if [ -z "$netlist" ]; then
    echo "faultinject: running the campaign on the RTL, ${plusargs[*]}"
    simulate "$run_build/campaign.log" "$campaign_timeout" "$rtl_build/obj_dir/Vfaultinject_tb" "${plusargs[@]}"
  else
    echo "faultinject: running the golden run on the RTL for the netlist's schedule"
    simulate "$rtl_build/golden.log" 600 "$rtl_build/obj_dir/Vfaultinject_tb" +mode=golden \
      +schedule_out="$rtl_build/schedule.txt"
    grep -q "^FAULTINJECT DONE" "$rtl_build/golden.log" || { tail -5 "$rtl_build/golden.log"; fail "the RTL golden run"; }
    verilate "the netlist injection bench" "$run_build" faultinject_tb -I"$run_build" "${models[@]}" "${design[@]}" \
      "${bench[@]}"
    echo "faultinject: running the campaign on the netlist, ${plusargs[*]}"
    simulate "$run_build/campaign.log" "$campaign_timeout" "$run_build/obj_dir/Vfaultinject_tb" "${plusargs[@]}" \
      +schedule_in="$rtl_build/schedule.txt"
  fi
  campaign_time=$elapsed
  grep -E "^faultinject: (golden|window|phase|every|single|alarm latency|[0-9]+ upsets of key|BENCH)" \
    "$run_build/campaign.log" || true
  grep -q "^FAULTINJECT ABORTED" "$run_build/campaign.log" && fail "the bench stopped on an error of its own"
  echo "faultinject: the campaign took $campaign_time s"

  # Sum up the campaign
  python3 tests/faultinject/summarize.py "$run_build/campaign.log" --sites "$sites" --phases "$phases" \
    --site-step "$site_step" --live "$live" | tee "$run_build/summary.txt" || true
  grep "^faultinject: ESCAPE " "$run_build/campaign.log" | head -200 || true
  grep -q "^faultinject: campaign PASS" "$run_build/summary.txt" || \
    reasons+=("$(grep -m 1 "^faultinject: FAIL " "$run_build/summary.txt" | sed 's/^faultinject: FAIL //' \
      || echo "the campaign summary gives no result")")
else
  echo "faultinject: the campaign is skipped (FAULTINJECT_CAMPAIGN=$campaign), so the check cannot pass"
  reasons+=("the campaign was skipped")
fi

# Build the main bench with the check watcher
watch_build=$run_build/watch
mkdir -p "$watch_build"
verilate "the main bench with the check watcher" "$watch_build" brume_tb "${models[@]}" "${design[@]}" \
  "${watch[@]}" "$bind"

# Run the twelve main runs and the frame count run without faults
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design_final.json"))["bench"]["plusargs"]))')
[ "${#runs[@]}" -eq 12 ] || fail "design_final.json lists ${#runs[@]} bench runs, not twelve"
runs+=("+test=framecount")
watched_total=0
runs_fired=0
runs_failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/+test=//; s/ +seed=/_seed/; s/[^a-z0-9_]/_/g')
  log=$watch_build/${name}.log
  start=$(date +%s)
  run_status=0
  # shellcheck disable=SC2086
  timeout 3600 "$watch_build/obj_dir/Vbrume_tb" $run +period_ns=8.333 > "$log" 2>&1 || run_status=$?
  elapsed=$(( $(date +%s) - start ))
  [ "$run_status" -ne 124 ] || fail "$run timed out after 3600 s, see $log"
  last=$(grep -v "^- " "$log" | grep -v "^faultinject watch: " | tail -n 1)
  counts=$(grep -E "^faultinject watch: [0-9]+ core cycles watched, [0-9]+ with a check set" "$log" | tail -n 1 || true)
  [ -n "$counts" ] || fail "$run: the log gives no watcher count (exit status $run_status), see $log"
  watched=$(echo "$counts" | awk '{print $3}')
  fired=$(echo "$counts" | awk '{print $7}')
  echo "faultinject: $run: ${last}, $watched core cycles watched, $fired with a check set ($elapsed s)"
  if [ "$last" != "BENCH PASS" ] || [ "$run_status" -ne 0 ]; then
    echo "faultinject: $run did not end with BENCH PASS and exit status 0 (status $run_status), see $log"
    runs_failed=$(( runs_failed + 1 ))
  fi
  if [ "$fired" -ne 0 ] || [ "$watched" -eq 0 ]; then
    grep "faultinject watch: a check is set" "$log" | head -4 || true
    runs_fired=$(( runs_fired + 1 ))
  fi
  watched_total=$(( watched_total + watched ))
done
echo "faultinject: $watched_total core cycles watched over the ${#runs[@]} runs"
[ "$runs_fired" -eq 0 ] || reasons+=("$runs_fired of ${#runs[@]} fault-free runs saw a check set or watched no cycle")
[ "$runs_failed" -eq 0 ] || reasons+=("$runs_failed of ${#runs[@]} fault-free runs did not pass")

if [ "${#reasons[@]}" -ne 0 ]; then
  fail "$(IFS=';'; echo "${reasons[*]}" | sed 's/;/; /g'), see $run_build"
fi
echo "faultinject: PASS"
