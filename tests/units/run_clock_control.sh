#!/usr/bin/env bash
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/units/clock_control}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$out"

${SIM_VERILATE:?set SIM_VERILATE to the simulator command, as the Makefile does} --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= --top-module clock_control_tb --Mdir "$out/obj" \
  "$root/tests/units/clock_control_tb.sv" \
  "$root"/rtl/{sync_2ff,reset_sync,clock_gate,clock_mux,clock_control,reset_control,ref_time}.sv \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" > "$out/build.log" 2>&1

status=0
for run in "+test=stops +seed=1" "+test=stops +seed=2" "+test=stops +seed=3" "+test=shift +seed=1"; do
  # shellcheck disable=SC2086
  if "$out/obj/Vclock_control_tb" $run > "$out/run.log" 2>&1 && grep -q '^PASS$' "$out/run.log"; then
    echo "pass: $run: $(grep FIGURE "$out/run.log" || true)"
  else
    echo "FAIL: $run"
    tail -n 20 "$out/run.log"
    status=1
  fi
done
exit $status
