#!/usr/bin/env bash
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/units/async_fifo}
mkdir -p "$out"

build() {
  local folder=$1
  shift
  ${SIM_VERILATE:?set SIM_VERILATE to the simulator command, as the Makefile does} --binary --timing --timescale 1ns/1ps --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module async_fifo_tb --Mdir "$folder" "$@" \
    "$root/tests/units/async_fifo_tb.sv" \
    "$root"/rtl/{sync_2ff,fifo_handshake,async_fifo}.sv > "$folder.log" 2>&1 \
    || { echo "FAIL: build of $folder"; tail -n 20 "$folder.log"; exit 1; }
}

# The default build has the block's guard of 2, and the slow writer of
# last_word_reset, up to 10 read periods long, gets a build with 10. With sys
# writing to smp at 2, zero-delay simulation leaves no spare cycle, so the
# closing flag alone stops the read there, as it must in silicon when the flag
# resolves a cycle late.
build "$out/obj"
build "$out/obj_guard10" -GGUARD=10

status=0
for resets in both reader writer none; do
  for seed in 1 2 3 4 5 6; do
    gap=$((seed % 2 ? 4000 : 400))
    run="+resets=$resets +seed=$seed +gap=$gap"
    # shellcheck disable=SC2086
    if "$out/obj/Vasync_fifo_tb" $run > "$out/run.log" 2>&1 && grep -q '^PASS$' "$out/run.log"; then
      echo "pass: $run: $(grep '^started ' "$out/run.log"); $(grep '^guard ' "$out/run.log")"
    else
      echo "FAIL: $run"
      tail -n 20 "$out/run.log"
      status=1
    fi
  done
done

# Writer resets after a last word: build, writer, seeds
for runs in "obj fast 1 2 3" "obj sys 1 2 3" "obj smp 1 2 3" "obj_guard10 slow 1 2 3 4 7"; do
  # shellcheck disable=SC2086
  set -- $runs
  folder=$1
  writer=$2
  shift 2
  for seed in "$@"; do
    run="+case=last_word_reset +writer=$writer +seed=$seed"
    # shellcheck disable=SC2086
    if "$out/$folder/Vasync_fifo_tb" $run > "$out/run.log" 2>&1 && grep -q '^PASS$' "$out/run.log"; then
      echo "pass: $run: $(grep '^case ' "$out/run.log")"
    else
      echo "FAIL: $run, build $folder"
      tail -n 20 "$out/run.log"
      status=1
    fi
  done
done
exit $status
