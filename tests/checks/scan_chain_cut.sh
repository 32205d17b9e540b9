#!/usr/bin/env bash
# The chain trace and the shift simulation must each fail on a netlist copy whose chain 6 is cut at its first flop.
set -euo pipefail
cd "$(dirname "$0")/../.."

good=${SCAN_NETLIST:-build/checks/scan/netlist.v}
work=build/tests/scan_chain_cut
mkdir -p "$work"
[ -s "$good" ] || { echo "scan_chain_cut: $good is missing; make scan-netlist writes it"; exit 1; }

# GOOD NETLIST
scripts/scan_chains.py "$good" ${SCAN_TRACE_ARGS:-} --lengths "$work/lengths.txt" --logic "$work/logic.v" > "$work/trace.log"
first=$(awk '$1 == "chain" && $2 == 6 { print $8 }' "$work/trace.log")
[ -n "$first" ] || { echo "scan_chain_cut: no chain 6 in the trace"; exit 1; }

# CUT COPY
# The first flop of chain 6 takes a constant on its scan input instead of scan_in[6].
python3 - "$work/logic.v" "$work/cut.v" "$first" <<'PY'
import re, sys
source, target, name = sys.argv[1:]
text = open(source).read()
escaped = re.escape("\\" + name) if not re.fullmatch(r"\w+", name) else re.escape(name)
match = re.search(escaped + r"\s*\((.*?)\);", text, re.S)
body = re.sub(r"\.SCD\([^()]*\)", ".SCD(1'b0)", match.group(1), count=1)
if body == match.group(1):
    sys.exit("no scan input on " + name)
open(target, "w").write(text[:match.start(1)] + body + text[match.end(1):])
PY

failures=0
if scripts/scan_chains.py "$work/cut.v" ${SCAN_TRACE_ARGS:-} --lengths "$work/cut_lengths.txt" --logic "$work/cut_logic.v" > "$work/cut_trace.log" 2>&1; then
    echo "scan_chain_cut: the chain trace passed a cut chain"
    failures=$((failures + 1))
else
    grep -m 1 "SCAN FAIL chain 6" "$work/cut_trace.log" || { echo "scan_chain_cut: the trace failed for another reason"; failures=$((failures + 1)); }
fi
if tools/scan_shift.sh "$work/cut.v" "$work/lengths.txt" "$work/sim" > "$work/sim.log" 2>&1; then
    echo "scan_chain_cut: the shift simulation passed a cut chain"
    failures=$((failures + 1))
else
    grep -m 1 "SCAN MISMATCH chain 6" "$work/sim.log" || { echo "scan_chain_cut: the simulation failed for another reason"; tail -3 "$work/sim.log"; failures=$((failures + 1)); }
fi
echo "scan_chain_cut: $((2 - failures)) passed, $failures failed"
[ $failures -eq 0 ]
