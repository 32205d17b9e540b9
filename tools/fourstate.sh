#!/usr/bin/env bash
# Usage: tools/fourstate.sh rtl|netlist OUT_DIR SOURCES..
set -euo pipefail
cd "$(dirname "$0")/.."

kind=$1
out=$2
shift 2
mkdir -p "$out"
log=$out/sim.log
rm -f "$log"

# SOURCES
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=sky130_sram_1kbyte_1rw1r_32x256_8
sed 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' \
  "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/$sram.v" > "$out/$sram.v"
options=(-DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps --top fourstate_tb --seed 1)
if [ "$kind" = netlist ]; then
  options+=(-nospecify)
fi
# FOURSTATE_TB names a patched copy of the testbench, as an ECO's checks give it.
testbench=${FOURSTATE_TB:-tests/fourstate/fourstate_tb.sv}
for source in "$@" "$testbench"; do
  [ -f "$source" ] || { echo "fourstate: $source is missing"; exit 1; }
done

# RUN
# The simulator exits 1 on $error, and the testbench ends with its verdict, so both are needed for a pass.
status=0
timeout 600 poppy sim "${options[@]}" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$out/$sram.v" \
  "$@" "$testbench" > "$log" 2>&1 || status=$?
grep -E '^FOURSTATE' "$log" | head -20 || true
if [ $status -ne 0 ] || [ "$(grep -E '^FOURSTATE (PASS|FAIL)' "$log" | tail -1)" != "FOURSTATE PASS" ]; then
  grep -m 5 -E 'error|Error' "$log" || true
  echo "fourstate: $kind FAIL (exit $status), see $log"
  exit 1
fi
echo "fourstate: $kind pass"
