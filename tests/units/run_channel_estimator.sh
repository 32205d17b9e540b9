#!/usr/bin/env bash
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/units/channel_estimator}
mkdir -p "$out"

# The SRAM model prints every access unless VERBOSE is 0, which a copy outside the repository sets.
sram=sky130_sram_1kbyte_1rw1r_32x256_8
sed 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' \
  "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/$sram.v" > "$out/$sram.v"

# The lag count of the design runs every case, the other allowed counts the four edge cases.
status=0
for lags in 12 8 16 24 32; do
  extra=""
  if [ "$lags" = 12 ]; then
    extra="--all"
  fi
  # shellcheck disable=SC2086
  python3 "$root/tests/units/channel_estimator_cases.py" "$out/cases_$lags" --lags "$lags" $extra > "$out/cases_$lags.log"

  ${SIM_VERILATE:?set SIM_VERILATE to the simulator command, as the Makefile does} --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --top-module channel_estimator_tb -GLAGS="$lags" --Mdir "$out/obj_$lags" \
    "$root/tests/units/channel_estimator_tb.sv" \
    "$root"/rtl/{channel_estimator,bank_writer,window_correlator,first_path,tap_magnitude,sram_256x32}.sv \
    "$out/$sram.v" > "$out/build_$lags.log" 2>&1

  while read -r name; do
    "$out/obj_$lags/Vchannel_estimator_tb" "+case=$out/cases_$lags/$name" > "$out/run.log" 2>&1 || true
    if grep -q '^PASS$' "$out/run.log" && ! grep -q '^ERROR\|^FAIL' "$out/run.log"; then
      echo "pass: lags $lags, $name: $(grep -m 1 'cycles from' "$out/run.log")"
    else
      echo "FAIL: lags $lags, $name"
      grep -v '^- ' "$out/run.log" | tail -n 12
      status=1
    fi
  done < "$out/cases_$lags.log"
done
exit $status
