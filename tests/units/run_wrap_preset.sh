#!/usr/bin/env bash
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/units/wrap_preset}
mkdir -p "$out"
cd "$root"

# RTL_FILES names another copy of the RTL, in the order of design.json.
if [ -n "${RTL_FILES:-}" ]; then
  read -r -a rtl <<< "$RTL_FILES"
else
  mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
fi

sram=sky130_sram_1kbyte_1rw1r_32x256_8
sed 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' \
  "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/$sram.v" > "$out/$sram.v"
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"

${SIM_VERILATE:?set SIM_VERILATE to the simulator command, as the Makefile does} --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
  --top-module ptu_preset_tb --Mdir "$out/obj" -o preset --build-jobs 4 \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$out/$sram.v" "${rtl[@]}" \
  tb/smp_synthesizer.sv tb/sample_driver.sv tb/config_driver.sv tb/result_monitor.sv tb/ptu_tb.sv \
  tests/units/ptu_preset_tb.sv > "$out/build.log" 2>&1 || {
    grep -m 20 '%Error' "$out/build.log" || tail -n 20 "$out/build.log"
    echo "FAIL: wrap preset build"
    exit 1
  }

if "$out/obj/preset" +verilator+seed+1 +test=wrapnear > "$out/run.log" 2>&1 \
   && [ "$(grep -v -E '^- |^FIGURE |^$' "$out/run.log" | tail -n 1)" = "BENCH PASS" ]; then
  echo "pass: wrapnear"
else
  echo "FAIL: wrapnear"
  grep -m 10 '^ERROR' "$out/run.log" || tail -n 20 "$out/run.log"
  exit 1
fi
