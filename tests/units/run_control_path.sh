#!/usr/bin/env bash
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/units/control_path}
mkdir -p "$out"

${SIM_VERILATE:?set SIM_VERILATE to the simulator command, as the Makefile does} --binary --timing --timescale 1ns/1ps --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module control_path_tb --Mdir "$out/obj" \
  "$root/tests/units/control_path_tb.sv" \
  "$root"/rtl/{sync_2ff,fifo_handshake,async_fifo,packet_rx,packet_tx,config_regs,timestamp}.sv > "$out/build.log" 2>&1

status=0
if "$out/obj/Vcontrol_path_tb" > "$out/run.log" 2>&1 && grep -q '^PASS$' "$out/run.log"; then
  echo "pass: control path"
else
  echo "FAIL: control path"
  tail -n 30 "$out/run.log"
  status=1
fi

for name in transmit_wait late_transmit_wait result_cut command_cut third_transmit transmit_lock_loss transmit_pending_bit status_meets_transmit lock_loss_order lock_loss_receptions lock_loss_restarts; do
  log="$out/run_$name.log"
  if "$out/obj/Vcontrol_path_tb" "+case=$name" > "$log" 2>&1 && grep -q '^PASS$' "$log"; then
    echo "pass: control path $name"
    grep -E '^(case|MEASURE) ' "$log"
  else
    echo "FAIL: control path $name"
    grep -E '^(case|MEASURE|ERROR|FAIL)' "$log" | head -n 40 || true
    status=1
  fi
done
exit $status
