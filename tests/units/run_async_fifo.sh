#!/usr/bin/env bash
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/units/async_fifo}
mkdir -p "$out"

${SIM_VERILATE:?set SIM_VERILATE to the simulator command, as the Makefile does} --binary --timing --timescale 1ns/1ps --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module async_fifo_tb --Mdir "$out/obj" \
  "$root/tests/units/async_fifo_tb.sv" \
  "$root"/rtl/{sync_2ff,fifo_handshake,async_fifo}.sv > "$out/build.log" 2>&1

status=0
for resets in both reader writer none; do
  for seed in 1 2 3 4 5 6; do
    gap=$((seed % 2 ? 4000 : 400))
    run="+resets=$resets +seed=$seed +gap=$gap"
    # shellcheck disable=SC2086
    if "$out/obj/Vasync_fifo_tb" $run > "$out/run.log" 2>&1 && grep -q '^PASS$' "$out/run.log"; then
      echo "pass: $run: $(sed -n 2p "$out/run.log")"
    else
      echo "FAIL: $run"
      tail -n 20 "$out/run.log"
      status=1
    fi
  done
done
exit $status
