#!/usr/bin/env bash
# The chain trace and the shift simulation must each fail on a netlist copy whose clock_gate_0 has its test enable
# tied low instead of on scan_en, and the simulation on the chains that hold its registers alone.
set -euo pipefail
cd "$(dirname "$0")/../.."

good=${SCAN_NETLIST:-build/checks/scan/netlist.v}
work=build/tests/gate_test_enable_tied
mkdir -p "$work"
[ -s "$good" ] || { echo "gate_test_enable_tied: $good is missing; make scan-netlist writes it"; exit 1; }

# GOOD NETLIST
scripts/scan_chains.py "$good" ${SCAN_TRACE_ARGS:-} --lengths "$work/lengths.txt" --logic "$work/logic.v" > "$work/trace.log" ||
    { echo "gate_test_enable_tied: the good netlist fails its trace"; tail -3 "$work/trace.log"; exit 1; }

# TIED COPY
python3 - "$work/logic.v" "$work/tied.v" <<'PY'
import re, sys
source, target = sys.argv[1:]
text = open(source).read()
match = re.search(r"sky130_fd_sc_hd__sdlclkp_\d+\s+clock_gate_0\s*\((.*?)\);", text, re.S)
if not match:
    sys.exit("no clock_gate_0 in " + source)
body = re.sub(r"\.SCE\([^()]*\)", ".SCE(1'b0)", match.group(1), count=1)
if body == match.group(1):
    sys.exit("clock_gate_0 has no test enable")
open(target, "w").write(text[:match.start(1)] + body + text[match.end(1):])
PY

failures=0
if scripts/scan_chains.py "$work/tied.v" ${SCAN_TRACE_ARGS:-} --lengths "$work/tied_lengths.txt" --logic "$work/tied_logic.v" > "$work/tied_trace.log" 2>&1; then
    echo "gate_test_enable_tied: the chain trace passed a gate closed in shift"
    failures=$((failures + 1))
    chains=""
else
    grep -m 1 "^SCAN FAIL clock_gate_0: test enable from 1'b0" "$work/tied_trace.log" ||
        { echo "gate_test_enable_tied: the trace failed for another reason"; tail -3 "$work/tied_trace.log"; failures=$((failures + 1)); }
    chains=$(sed -n "s/^SCAN FAIL clock_gate_0: .*, on chains \([0-9 ]*\)$/\1/p" "$work/tied_trace.log")
fi
if tools/scan_shift.sh "$work/tied.v" "$work/lengths.txt" "$work/sim" > "$work/sim.log" 2>&1; then
    echo "gate_test_enable_tied: the shift simulation passed a gate closed in shift"
    failures=$((failures + 1))
else
    # Chains with mismatches, from the result table of the testbench
    failing=$(awk '/^chain  flops/ { table = 1; next } table && NF == 4 && $4 > 0 { printf "%s ", $1 } /^SCAN / { table = 0 }' \
        "$work/sim/sim.log" | sed 's/ $//')
    if [ -z "$failing" ]; then
        echo "gate_test_enable_tied: the simulation failed for another reason"
        tail -3 "$work/sim.log"
        failures=$((failures + 1))
    elif [ "$failing" != "$chains" ]; then
        echo "gate_test_enable_tied: mismatches on chains $failing, but clock_gate_0 drives flops on chains ${chains:-none}"
        failures=$((failures + 1))
    else
        echo "gate_test_enable_tied: mismatches on chains $failing, those of clock_gate_0"
    fi
fi
echo "gate_test_enable_tied: $((2 - failures)) passed, $failures failed"
[ $failures -eq 0 ]
