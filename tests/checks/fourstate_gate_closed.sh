#!/usr/bin/env bash
# The four-state simulation must fail on a copy of the gated netlist whose clock gate in front of the first word of
# the result FIFO never opens, since that word then stays unknown and reaches the result port.
set -euo pipefail
cd "$(dirname "$0")/../.."

good=${GATED_NETLIST:-build/gated/ptu.v}
work=build/tests/fourstate_gate_closed
mkdir -p "$work"
[ -s "$good" ] || { echo "fourstate_gate_closed: $good is missing; make gated writes it"; exit 1; }

# CLOSED GATE
python3 - "$good" "$work/ptu.v" <<'PY'
import re, sys
source, target = sys.argv[1:]
text = open(source).read()
cells = list(re.finditer(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M))
pins = lambda body: dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body))
clocks = {pins(cell.group(3)).get("CLK") for cell in cells if cell.group(2).startswith("\\u_result_fifo.storage[0][")}
gates = [cell for cell in cells if cell.group(1).startswith("sky130_fd_sc_hd__sdlclkp_") and pins(cell.group(3)).get("GCLK") in clocks]
if len(gates) != 1:
    sys.exit(f"{len(gates)} clock gates in front of u_result_fifo.storage[0]")
gate = gates[0]
body = re.sub(r"\.GATE\([^()]*\)", ".GATE(1'b0)", gate.group(3), count=1)
open(target, "w").write(text[:gate.start(3)] + body + text[gate.end(3):])
print("closed", gate.group(2))
PY

if tools/fourstate.sh netlist "$work/sim" "$work/ptu.v" > "$work/check.log" 2>&1; then
    echo "fourstate_gate_closed: the check passed a result word behind a closed gate"
    exit 1
fi
if ! grep -q -E "(res_data|res_valid) is .*x" "$work/check.log"; then
    echo "fourstate_gate_closed: the check failed for another reason"
    tail -5 "$work/check.log"
    exit 1
fi
grep -m 1 -E "(res_data|res_valid) is" "$work/check.log"
echo "fourstate_gate_closed: 1 passed, 0 failed"
