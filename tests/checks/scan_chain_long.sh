#!/usr/bin/env bash
# The chain trace must fail on a netlist copy in which one smp chain takes a flop from another of the same length.
set -euo pipefail
cd "$(dirname "$0")/../.."

good=${SCAN_NETLIST:-build/checks/scan/netlist.v}
work=build/tests/scan_chain_long
mkdir -p "$work"
[ -s "$good" ] || { echo "scan_chain_long: $good is missing; make scan-netlist writes it"; exit 1; }

# GOOD NETLIST
scripts/scan_chains.py "$good" ${SCAN_TRACE_ARGS:-} --lengths "$work/lengths.txt" --logic "$work/logic.v" > "$work/trace.log"

# SPLICED COPY
# The tenth flop of the donor leaves its chain, whose eleventh flop takes its scan input instead, and goes in
# ahead of the tenth flop of the receiving chain.
long=$(python3 - "$work/logic.v" "$work/long.v" "$work/trace.log" <<'PY'
import re, sys
sys.path.insert(0, "scripts")
import scan_chains
source, target, trace_log = sys.argv[1:]
pure = {}
for match in re.finditer(r"^chain\s+(\d+)\s+(\d+) flops\s+0 latches.*\ssmp (\d+)$", open(trace_log).read(), re.M):
    if match.group(2) == match.group(3):
        pure.setdefault(int(match.group(2)), []).append(int(match.group(1)))
pairs = {length: chains for length, chains in pure.items() if len(chains) >= 2}
if not pairs:
    sys.exit("no two smp chains of the same length")
length = max(pairs)
receiver, donor = pairs[length][:2]
cells, drivers, loads, _ = scan_chains.read_netlist(source)
text = open(source).read()

def scan_input(name):
    return cells[name][1]["SCD"]

def set_scan_input(text, name, net):
    escaped = re.escape("\\" + name + " ") if not re.fullmatch(r"\w+", name) else re.escape(name) + r"\s"
    match = re.search(escaped + r"\s*\((.*?)\);", text, re.S)
    body = re.sub(r"\.SCD\([^()]*\)", f".SCD({net})", match.group(1), count=1)
    return text[:match.start(1)] + body + text[match.end(1):]

donor_flops = [name for kind, name in scan_chains.trace(donor, cells, loads)[0] if kind == "flop"]
receiver_flops = [name for kind, name in scan_chains.trace(receiver, cells, loads)[0] if kind == "flop"]
moved, after, place = donor_flops[9], donor_flops[10], receiver_flops[9]
text = set_scan_input(text, after, scan_input(moved))
text = set_scan_input(text, moved, scan_input(place))
text = set_scan_input(text, place, cells[moved][1]["Q"])
open(target, "w").write(text)
print(receiver, donor, moved, length)
PY
)
read -r receiver donor moved length <<< "$long"
echo "scan_chain_long: $moved moved from chain $donor to chain $receiver"

if scripts/scan_chains.py "$work/long.v" ${SCAN_TRACE_ARGS:-} --lengths "$work/long_lengths.txt" --logic "$work/long_logic.v" > "$work/long_trace.log" 2>&1; then
    echo "scan_chain_long: the chain trace passed chains of $((length + 1)) and $((length - 1)) flops"
    exit 1
fi
awk -v receiver="$receiver" -v donor="$donor" '($1 == "chain" && ($2 == receiver || $2 == donor)) || $1 == "SCAN"' "$work/long_trace.log"
# The longer chain breaks the bound when the two were of the longest length, and the shorter one otherwise.
longest=$(sed -n 's/^chain lengths: .* each must hold [0-9]* to \([0-9]*\)$/\1/p' "$work/long_trace.log")
if [ "$length" = "$longest" ]; then
    expected="^SCAN FAIL chain $receiver holds $((length + 1)) flops"
else
    expected="^SCAN FAIL chain $donor holds $((length - 1)) flops"
fi
if ! grep -q "$expected" "$work/long_trace.log" \
    || [ "$(grep -c '^SCAN FAIL' "$work/long_trace.log")" -ne 1 ]; then
    echo "scan_chain_long: the trace failed for another reason"
    exit 1
fi
echo "scan_chain_long: pass"
