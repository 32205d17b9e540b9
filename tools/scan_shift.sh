#!/usr/bin/env bash
# Usage: tools/scan_shift.sh NETLIST LENGTHS OUT_DIR
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=$1
lengths=$2
out=$3
mkdir -p "$out"
log=$out/sim.log
rm -f "$log"
for input in "$netlist" "$lengths"; do
  [ -s "$input" ] || { echo "scan shift: $input is missing or empty"; exit 1; }
done

# SOURCES
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=sky130_sram_1kbyte_1rw1r_32x256_8
sed 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' \
  "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/$sram.v" > "$out/$sram.v"
mapfile -t chains < <(awk 'NF == 3 { printf "+chain%d=%d,%d\n", $1, $2, $3 }' "$lengths")

# RUN
status=0
timeout 900 poppy sim -DFUNCTIONAL -DUNIT_DELAY= -nospecify --timescale 1ns/1ps --top scan_shift_tb --seed 1 \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$out/$sram.v" "$netlist" tests/scan/scan_shift_tb.sv \
  "${chains[@]}" > "$log" 2>&1 || status=$?
grep -E '^SCAN MISMATCH' "$log" | head -6 || true
sed -n '/^chain  flops/,/^SCAN /p' "$log"
if [ $status -ne 0 ] || [ "$(grep -E '^SCAN (PASS|FAIL)' "$log" | tail -1 | cut -d' ' -f2)" != PASS ]; then
  grep -E '^SCAN FAIL' "$log" || true
  echo "scan shift: FAIL (exit $status), see $log"
  exit 1
fi
grep -E '^SCAN (PASS|In shift|stands)' "$log"
