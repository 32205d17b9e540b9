#!/usr/bin/env bash
# Usage: tools/powerup.sh NETLIST OUT_DIR CASE_FILE [SEED] [broken]
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=$1
out=$2
case_file=$3
seed=${4:-}
broken=${5:-}
mkdir -p "$out"
log=$out/sim.log
rm -f "$log"
[ -f "$netlist" ] || { echo "powerup: $netlist is missing"; exit 1; }

# START VALUES
generator=(python3 tests/powerup/start_values.py --netlist "$netlist" --case "$case_file"
  --out "$out/ptu.v" --models "$out/start_cells.v" --table "$out/start_values.txt")
[ -n "$seed" ] && generator+=(--seed "$seed")
[ "$broken" = broken ] && generator+=(--broken)
"${generator[@]}"

# SOURCES
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=sky130_sram_1kbyte_1rw1r_32x256_8
sed 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' \
  "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/$sram.v" > "$out/$sram.v"

# RUN
# The simulator exits 1 on $error, and the testbench ends with its verdict, so both are needed for a pass.
status=0
timeout 900 poppy sim -DFUNCTIONAL -DUNIT_DELAY= -nospecify --timescale 1ns/1ps --top powerup_tb --seed 1 \
  --threads "${POWERUP_THREADS:-1}" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$out/$sram.v" \
  "$out/start_cells.v" "$out/ptu.v" tests/powerup/powerup_tb.sv > "$log" 2>&1 || status=$?
grep -E '^POWERUP' "$log" | head -30 || true
if [ $status -ne 0 ] || [ "$(grep -E '^POWERUP (PASS|FAIL)' "$log" | tail -1)" != "POWERUP PASS" ]; then
  grep -m 5 -E 'error|Error' "$log" || true
  echo "powerup: $case_file${seed:+ seed $seed}${broken:+ broken} FAIL (exit $status), see $log"
  exit 1
fi
echo "powerup: $case_file${seed:+ seed $seed}${broken:+ broken} pass"
