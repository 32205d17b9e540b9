#!/usr/bin/env bash
# The chain trace must fail on a netlist copy whose first lockup latch is taken out and bypassed.
set -euo pipefail
cd "$(dirname "$0")/../.."

good=${SCAN_NETLIST:-build/checks/scan/netlist.v}
work=build/tests/scan_latch_removed
mkdir -p "$work"
[ -s "$good" ] || { echo "scan_latch_removed: $good is missing; make scan-netlist writes it"; exit 1; }

# GOOD NETLIST
scripts/scan_chains.py "$good" ${SCAN_TRACE_ARGS:-} --lengths "$work/lengths.txt" --logic "$work/logic.v" > "$work/trace.log"

# BYPASSED COPY
# The latch goes, and the flop after it takes its scan input from the latch's D net.
chain=$(python3 - "$work/logic.v" "$work/removed.v" <<'PY'
import re, sys
source, target = sys.argv[1:]
text = open(source).read()
latch = re.search(r"^\s*sky130_fd_sc_hd__dlxtn_\d+\s+(\S+)\s*\((.*?)\);\s*$", text, re.S | re.M)
if latch is None:
    sys.exit("no lockup latch in the netlist")
pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", latch.group(2)))
data, output = pins["D"], pins["Q"]
text = text[:latch.start()] + text[latch.end():]
load = re.compile(r"\.SCD\(\s*" + re.escape(output) + r"\s*\)")
if len(load.findall(text)) != 1:
    sys.exit(f"{output} has no single scan load")
text = load.sub(lambda match: f".SCD({data})", text)
open(target, "w").write(text)
print(re.sub(r"\D", "", latch.group(1)))
PY
)
echo "scan_latch_removed: scan_lockup_$chain taken out of chain $chain"

if scripts/scan_chains.py "$work/removed.v" ${SCAN_TRACE_ARGS:-} --lengths "$work/removed_lengths.txt" --logic "$work/removed_logic.v" > "$work/removed_trace.log" 2>&1; then
    echo "scan_latch_removed: the chain trace passed a change of domain without a latch"
    exit 1
fi
grep "^SCAN FAIL" "$work/removed_trace.log"
if ! grep -q "^SCAN FAIL chain $chain: .* without a latch" "$work/removed_trace.log" \
    || [ "$(grep -c '^SCAN FAIL' "$work/removed_trace.log")" -ne 1 ]; then
    echo "scan_latch_removed: the trace failed for another reason"
    exit 1
fi
echo "scan_latch_removed: pass"
