#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

OUT=${BENCH_DIR:-build/tb}
JOBS=${BENCH_JOBS:-4}
mkdir -p "$OUT"

design_list() {
  python3 -c 'import json, sys
design = json.load(open("design.json"))
value = design.get(sys.argv[1]) if sys.argv[1] != "plusargs" else (design.get("bench") or {}).get("plusargs")
print("\n".join(value or []))' "$1" 2>/dev/null || true
}

# SOURCES
if [ -n "${RTL_FILES:-}" ]; then
  read -r -a rtl <<< "$RTL_FILES"
else
  mapfile -t rtl < <(design_list files)
  if [ ${#rtl[@]} -eq 0 ] || [ ! -e "${rtl[0]}" ]; then
    rtl=(rtl/*.sv)
  fi
fi
bench=(tb/smp_synthesizer.sv tb/sample_driver.sv tb/config_driver.sv tb/result_monitor.sv tb/ptu_tb.sv)

# The SRAM model prints every access unless VERBOSE is 0. A copy outside the repository
# carries that change, since the bench may not override the design's parameters.
sram=sky130_sram_1kbyte_1rw1r_32x256_8
sed 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' \
  "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/$sram.v" > "$OUT/$sram.v"
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"

# BUILD
${SIM_VERILATE:?set SIM_VERILATE to the simulator command, as the Makefile does} --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
  --top-module ptu_tb --Mdir "$OUT/obj" -o bench --build-jobs "$JOBS" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$OUT/$sram.v" \
  "${rtl[@]}" "${bench[@]}" > "$OUT/build.log" 2>&1 || {
    grep -m 20 '%Error' "$OUT/build.log" || tail -20 "$OUT/build.log"
    echo "bench build failed; see $OUT/build.log"
    exit 1
  }

# RUNS
# Arguments name the runs, each as one quoted set of plusargs. Without them, design.json's runs are used.
if [ $# -gt 0 ]; then
  runs=("$@")
else
  mapfile -t runs < <(design_list plusargs)
fi
if [ ${#runs[@]} -eq 0 ]; then
  runs=(+test=workload +test=slips +test=rearm +test=paths +test=transmit +test=resets +test=lock
        +test=stops +test=sysstop +test=statuserr +test=smpreset +test=lockpor)
fi

# Sign-off takes twelve runs at most, so the runs beyond design.json's list are added here.
if [ $# -eq 0 ]; then
  for extra in +test=wrap +test=stoptime; do
    printf '%s\n' "${runs[@]}" | grep -qxF -- "$extra" || runs+=("$extra")
  done
fi

failed=0
total=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g; s|/|_|g')
  log="$OUT/run.$name.log"
  start=$(date +%s.%N)
  read -r -a args <<< "$run"
  "$OUT/obj/bench" +verilator+seed+1 "${args[@]}" > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 || true)
  last=$(grep -v -E '^- |^FIGURE |^$' "$log" | tail -1 || true)
  if [ "$last" != "BENCH PASS" ] || grep -q -E 'BENCH FAIL|%Error|%Fatal' "$log"; then
    failed=$((failed + 1))
    printf '%-22s FAIL  %6.1f s  %s\n' "$name" "$seconds" "${verdict:-no verdict}"
    grep -m 3 '^ERROR' "$log" | sed 's/^/    /' || true
  else
    printf '%-22s PASS  %6.1f s  %s\n' "$name" "$seconds" "$(grep '^FIGURE' "$log" | sed 's/FIGURE //' | tr '\n' ' ' || true)"
  fi
done
printf 'runs: %d, failed: %d, %.1f s in all\n' "${#runs[@]}" "$failed" "$total"
[ "$failed" -eq 0 ]
