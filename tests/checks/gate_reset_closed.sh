#!/usr/bin/env bash
# The transmit run of the testbench must fail on a copy of the gated netlist whose clock gate in front of
# u_config_regs.tx_antenna_delay never opens. Those registers have an asynchronous reset, so they keep a known value
# that the four-state check cannot tell apart, and only the transmit results show the lost TX command.
set -euo pipefail
cd "$(dirname "$0")/../.."

good=${GATED_NETLIST:-build/gated/ptu.v}
work=${GATE_RESET_WORK:-build/tests/gate_reset_closed}
run=+test=transmit
mkdir -p "$work"
[ -s "$good" ] || { echo "gate_reset_closed: $good is missing; make gated writes it"; exit 1; }
[ -n "${SIM_VERILATE:-}" ] || { echo "gate_reset_closed: SIM_VERILATE is not set; the Makefile exports it"; exit 1; }

# CLOSED GATE
python3 - "$good" "$work/ptu.v" <<'PY'
import re, sys
source, target = sys.argv[1:]
text = open(source).read()
cells = list(re.finditer(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M))
pins = lambda body: dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body))
registers = [cell for cell in cells if cell.group(2).startswith("\\u_config_regs.tx_antenna_delay[")]
if len(registers) != 16:
    sys.exit(f"{len(registers)} registers of u_config_regs.tx_antenna_delay, expected 16")
kinds = sorted({cell.group(1) for cell in registers} - {f"sky130_fd_sc_hd__dfrtp_{size}" for size in (1, 2, 4)})
if kinds:
    sys.exit(f"u_config_regs.tx_antenna_delay is built from {', '.join(kinds)}, not dfrtp")
clocks = {pins(cell.group(3)).get("CLK") for cell in registers}
gates = [cell for cell in cells if cell.group(1).startswith("sky130_fd_sc_hd__sdlclkp_") and pins(cell.group(3)).get("GCLK") in clocks]
if len(gates) != 1 or len(clocks) != 1:
    sys.exit(f"{len(gates)} clock gates on {len(clocks)} clocks in front of u_config_regs.tx_antenna_delay")
gate = gates[0]
if not re.fullmatch(r"clock_gate_\d+", gate.group(2)):
    sys.exit(f"u_config_regs.tx_antenna_delay is clocked by {gate.group(2)}, not by a clock_gate_N")
behind = sum(1 for cell in cells if pins(cell.group(3)).get("CLK") in clocks)
body, count = re.subn(r"\.GATE\([^()]*\)", ".GATE(1'b0)", gate.group(3), count=1)
if count != 1:
    sys.exit(f"{gate.group(2)} has no GATE pin")
open(target, "w").write(text[:gate.start(3)] + body + text[gate.end(3):])
print(f"closed {gate.group(2)}, in front of {behind} registers")
PY

# The bench keeps its own watchdog, so this limit only stops a hung build.
bench() {
    rm -f "$2"/run.*.log
    RTL_FILES="$1" BENCH_DIR="$2" timeout 3600 tb/run_bench.sh "$run" > "$2.log" 2>&1
}

# UNMODIFIED NETLIST
start=$SECONDS
if ! bench "$good" "$work/good"; then
    echo "gate_reset_closed: $run fails on the unmodified netlist"
    tail -5 "$work/good.log"
    exit 1
fi
echo "unmodified netlist passes $run in $((SECONDS - start)) s"

# CLOSED NETLIST
start=$SECONDS
if bench "$work/ptu.v" "$work/closed"; then
    echo "gate_reset_closed: $run passed with the TX registers behind a closed gate"
    exit 1
fi
echo "closed netlist fails $run in $((SECONDS - start)) s"

# Only a result mismatch counts. A build error, a crash or the bench's watchdog is another failure.
log="$work/closed/run.${run#+}.log"
verdict=$(grep -E "^BENCH FAIL: [0-9]+ errors, the first: " "$log" 2>/dev/null | tail -1 || true)
if [ -z "$verdict" ] || grep -q -E "watchdog|%Error|%Fatal" "$log" ||
   ! grep -q -E "the first: (TX RMARKER|transmit result|fr_rmarker|no fr_rmarker|[0-9]+ transmit strobes)" <<< "$verdict"; then
    echo "gate_reset_closed: the bench failed for another reason"
    tail -5 "$work/closed.log"
    [ -f "$log" ] && tail -5 "$log"
    exit 1
fi
echo "$verdict"
echo "gate_reset_closed: 1 passed, 0 failed"
