#!/usr/bin/env bash
# The chain trace must fail on a netlist copy in which a synchronizer's first stage and its second stage swap places
# in their chain, so that the first stage feeds another register's scan input.
set -euo pipefail
cd "$(dirname "$0")/../.."

good=${SCAN_NETLIST:-build/checks/scan/netlist.v}
work=build/tests/scan_sync_split
mkdir -p "$work"
[ -s "$good" ] || { echo "scan_sync_split: $good is missing; make scan-netlist writes it"; exit 1; }

# GOOD NETLIST
scripts/scan_chains.py "$good" ${SCAN_TRACE_ARGS:-} --lengths "$work/lengths.txt" --logic "$work/logic.v" > "$work/trace.log"

# SWAPPED COPY
# In the chain piece P, F, S, X the order becomes P, S, F, X by rewiring three scan inputs.
first=$(python3 - "$work/logic.v" "$work/split.v" <<'PY'
import re, sys
source, target = sys.argv[1:]
text = open(source).read()
cells = {}
for match in re.finditer(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", text, re.S | re.M):
    pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", match.group(3)))
    cells[match.group(2)] = (match, pins)
for name, (match, pins) in cells.items():
    pair = re.match(r"(.*)\.stage_1(\[\d+\])?\$", name.lstrip("\\"))
    if not pair or "SCD" not in pins:
        continue
    second = [other for other, (_, other_pins) in cells.items() if other_pins.get("SCD") == pins["Q"]]
    if len(second) != 1 or not second[0].lstrip("\\").startswith(pair.group(1) + ".q"):
        continue
    after = [other for other, (_, other_pins) in cells.items() if other_pins.get("SCD") == cells[second[0]][1]["Q"]]
    if len(after) != 1:
        continue
    rewired = {name: cells[second[0]][1]["Q"], second[0]: pins["SCD"], after[0]: pins["Q"]}
    break
else:
    sys.exit("no first stage followed by its second stage and one more flop")
spans = sorted((cells[cell][0].start(3), cells[cell][0].end(3), cell) for cell in rewired)
for start, end, cell in reversed(spans):
    body = re.sub(r"\.SCD\([^()]*\)", lambda match: f".SCD({rewired[cell]})", text[start:end], count=1)
    text = text[:start] + body + text[end:]
open(target, "w").write(text)
print(name.lstrip("\\"))
PY
)
echo "scan_sync_split: $first swapped with its second stage"

if scripts/scan_chains.py "$work/split.v" ${SCAN_TRACE_ARGS:-} --lengths "$work/split_lengths.txt" --logic "$work/split_logic.v" > "$work/split_trace.log" 2>&1; then
    echo "scan_sync_split: the chain trace passed a split synchronizer"
    exit 1
fi
grep "^SCAN FAIL" "$work/split_trace.log"
if ! grep -q "^SCAN FAIL chain .*synchronizer first stage .* not by its second stage" "$work/split_trace.log"; then
    echo "scan_sync_split: the trace failed for another reason"
    exit 1
fi
echo "scan_sync_split: pass"
