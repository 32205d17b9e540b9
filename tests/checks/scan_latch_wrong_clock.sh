#!/usr/bin/env bash
# The chain trace must fail on a netlist copy whose first lockup latch is clocked from the capturing domain's clock
# net instead of the launching one's.
set -euo pipefail
cd "$(dirname "$0")/../.."

good=${SCAN_NETLIST:-build/checks/scan/netlist.v}
work=build/tests/scan_latch_wrong_clock
mkdir -p "$work"
[ -s "$good" ] || { echo "scan_latch_wrong_clock: $good is missing; make scan-netlist writes it"; exit 1; }

# GOOD NETLIST
scripts/scan_chains.py "$good" ${SCAN_TRACE_ARGS:-} --lengths "$work/lengths.txt" --logic "$work/logic.v" > "$work/trace.log"

# WRONG CLOCK
# GATE_N moves to the clock net of the first flop after the latch.
chain=$(python3 - "$work/logic.v" "$work/wrong.v" <<'PY'
import re, sys
source, target = sys.argv[1:]
text = open(source).read()
latch = re.search(r"^\s*sky130_fd_sc_hd__dlxtn_\d+\s+(\S+)\s*\((.*?)\);\s*$", text, re.S | re.M)
if latch is None:
    sys.exit("no lockup latch in the netlist")
pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", latch.group(2)))
drivers = {}
for match in re.finditer(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", text, re.S | re.M):
    cell_pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", match.group(3)))
    for pin in ("X", "Y"):
        if pin in cell_pins:
            drivers[cell_pins[pin]] = cell_pins.get("A")
    if cell_pins.get("SCD") and "CLK" in cell_pins:
        drivers.setdefault(("scd", cell_pins["SCD"]), cell_pins["CLK"])
net = pins["Q"]
for _ in range(10):
    if ("scd", net) in drivers:
        break
    successors = [output for output, input_net in drivers.items() if isinstance(output, str) and input_net == net]
    if len(successors) != 1:
        sys.exit(f"no single path from {net} to a scan input")
    net = successors[0]
capture_clock = drivers[("scd", net)]
body = re.sub(r"\.GATE_N\([^()]*\)", lambda match: f".GATE_N({capture_clock})", latch.group(2), count=1)
text = text[:latch.start(2)] + body + text[latch.end(2):]
open(target, "w").write(text)
print(re.sub(r"\D", "", latch.group(1)))
PY
)
echo "scan_latch_wrong_clock: scan_lockup_$chain clocked from the capturing domain"

if scripts/scan_chains.py "$work/wrong.v" ${SCAN_TRACE_ARGS:-} --lengths "$work/wrong_lengths.txt" --logic "$work/wrong_logic.v" > "$work/wrong_trace.log" 2>&1; then
    echo "scan_latch_wrong_clock: the chain trace passed a latch on the capturing clock"
    exit 1
fi
grep "^SCAN FAIL" "$work/wrong_trace.log"
if ! grep -q "^SCAN FAIL chain $chain: latch scan_lockup_$chain takes its enable from" "$work/wrong_trace.log"; then
    echo "scan_latch_wrong_clock: the trace failed for another reason"
    exit 1
fi
echo "scan_latch_wrong_clock: pass"
