#!/usr/bin/env bash
# The chain trace must fail on a netlist copy in which one smp chain of 492 flops takes a flop from another.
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
pure = [int(match.group(1)) for match in re.finditer(r"^chain\s+(\d+)\s+492 flops\s+0 latches.*\s(\w+) 492$", open(trace_log).read(), re.M)
        if match.group(2) == "smp"]
if len(pure) < 2:
    sys.exit("fewer than two smp chains of 492 flops")
receiver, donor = pure[:2]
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
print(receiver, donor, moved)
PY
)
read -r receiver donor moved <<< "$long"
echo "scan_chain_long: $moved moved from chain $donor to chain $receiver"

if scripts/scan_chains.py "$work/long.v" ${SCAN_TRACE_ARGS:-} --lengths "$work/long_lengths.txt" --logic "$work/long_logic.v" > "$work/long_trace.log" 2>&1; then
    echo "scan_chain_long: the chain trace passed a chain of 493 flops"
    exit 1
fi
awk -v receiver="$receiver" -v donor="$donor" '($1 == "chain" && ($2 == receiver || $2 == donor)) || $1 == "SCAN"' "$work/long_trace.log"
if ! grep -q "^SCAN FAIL chain $receiver holds 493 flops" "$work/long_trace.log" \
    || [ "$(grep -c '^SCAN FAIL' "$work/long_trace.log")" -ne 1 ]; then
    echo "scan_chain_long: the trace failed for another reason"
    exit 1
fi
echo "scan_chain_long: pass"
