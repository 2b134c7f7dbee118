#!/usr/bin/env bash
# Proof that GHASH's last_q without its reset changes no output of the unit
set -euo pipefail
cd "$(dirname "$0")/../.."

# Take the RTL folder and the register to leave unreset
rtl=${1:-rtl}
rtl=${rtl%/}
register=${LAST_RESET_REGISTER:-last_q}
build=build/lastreset/$(echo "$rtl" | sed 's|[^A-Za-z0-9._-]|_|g')_$register
mkdir -p "$build"
source_file=$rtl/brume_ghash.sv
[ -f "$source_file" ] || { echo "last_reset: FAIL no $source_file"; exit 1; }
for tool in yosys yosys-abc python3; do
  command -v "$tool" > /dev/null || { echo "last_reset: FAIL missing tool $tool"; exit 1; }
done

# Write the two copies
python3 tests/lastreset/proof_copy.py "$source_file" "$build/gold.sv" "$build/gate.sv" "$register"

# Build the miter from a start of zeros, with every input free, the clock and reset too
echo "last_reset: building the miter of $source_file in $build"
cat > "$build/miter.ys" << SCRIPT
read_verilog -sv tests/unit/clock_gate_model.sv
read_verilog -sv $build/gold.sv
read_verilog -sv $build/gate.sv
proc
rename brume_ghash gold
rename brume_ghash_gate gate
flatten
miter -equiv -flatten gold gate miter
hierarchy -top miter
opt_clean
clk2fflogic
techmap
setundef -zero -init
aigmap
stat
write_aiger -zinit $build/miter.aig
SCRIPT
yosys -q -l "$build/miter.log" "$build/miter.ys" > /dev/null 2>&1 || { echo "last_reset: FAIL yosys, see $build/miter.log"; exit 1; }
cells=$(awk '/^ +[0-9]+ +cells$/ {count = $1} END {print count}' "$build/miter.log")
[ -n "$cells" ] || { echo "last_reset: FAIL no cell count in $build/miter.log"; exit 1; }
echo "last_reset: miter of $cells cells"

# Prove that the miter's output never rises
echo "last_reset: proving with ABC's pdr"
set +e
timeout 600 yosys-abc -c "read_aiger $build/miter.aig; print_stats; pdr" > "$build/pdr.log" 2>&1
status=$?
set -e
grep -E "i/o =|Property|asserted" "$build/pdr.log" | sed 's/\x1b\[[0-9;]*m//g; s/^/last_reset: /'
if [ $status -ne 0 ]; then
  echo "last_reset: FAIL pdr ended with exit status $status"
  exit 1
fi
if grep -q "^Property proved" "$build/pdr.log"; then
  echo "last_reset: PASS, $register without its reset changes no output of $source_file"
else
  echo "last_reset: FAIL, $register without its reset is not proved to change no output of $source_file"
  exit 1
fi
