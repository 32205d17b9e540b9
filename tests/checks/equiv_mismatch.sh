#!/usr/bin/env bash
# The equivalence check must fail on a copy of the placed netlist whose pm_stop_ack port cell is inverted.
set -euo pipefail
cd "$(dirname "$0")/../.."

placed=build/checks/equiv/placed.v
work=$(realpath build)/tests/equiv_mismatch
mkdir -p "$work"
[ -s "$placed" ] || { echo "equiv_mismatch: $placed is missing; make equiv-netlist writes it"; exit 1; }

# The cell that drives pm_stop_ack becomes an inverter of the same strength, or a buffer where it is one.
python3 - "$placed" "$work/bad.v" <<'PY'
import re, sys
source, target = sys.argv[1:]
text = open(source).read()
cell = re.compile(r"sky130_fd_sc_hd__(buf|inv)_(\d+)(\s+\S+\s*\([^;]*?\.[XY]\(pm_stop_ack\)\s*\);)", re.S)
match = cell.search(text)
if not match:
    sys.exit("no buffer or inverter drives pm_stop_ack")
kind, size, rest = match.groups()
if kind == "buf":
    changed = f"sky130_fd_sc_hd__inv_{size}" + rest.replace(".X(pm_stop_ack)", ".Y(pm_stop_ack)")
else:
    changed = f"sky130_fd_sc_hd__buf_{size}" + rest.replace(".Y(pm_stop_ack)", ".X(pm_stop_ack)")
open(target, "w").write(text[:match.start()] + changed + text[match.end():])
PY

if make -s equiv-candidate EQUIV_CANDIDATE="$work/bad.v" EQUIV_WORK="$work" > "$work/check.log" 2>&1; then
    echo "equiv_mismatch: the check passed an inverted pm_stop_ack"
    exit 1
fi
if ! grep -q "equiv: FAIL, not equal" "$work/check.log"; then
    echo "equiv_mismatch: the check failed for another reason"
    tail -5 "$work/check.log"
    exit 1
fi
grep "equiv: exit" "$work/check.log"
echo "equiv_mismatch: 1 passed, 0 failed"
