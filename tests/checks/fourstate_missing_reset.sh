#!/usr/bin/env bash
# The four-state simulation must fail on a copy of packet_tx whose reset leaves res_valid out.
set -euo pipefail
cd "$(dirname "$0")/../.."

work=build/tests/fourstate_missing_reset
mkdir -p "$work"
awk '!done && /^[[:space:]]*res_valid <= 1.b0;/ { done = 1; next } { print }' rtl/packet_tx.sv > "$work/packet_tx.sv"
if cmp -s rtl/packet_tx.sv "$work/packet_tx.sv"; then
    echo "fourstate_missing_reset: no reset of res_valid found in rtl/packet_tx.sv"
    exit 1
fi

mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
sources=("${sources[@]/rtl\/packet_tx.sv/$work/packet_tx.sv}")
if tools/fourstate.sh rtl "$work/sim" "${sources[@]}" > "$work/check.log" 2>&1; then
    echo "fourstate_missing_reset: the check passed res_valid without a reset"
    exit 1
fi
if ! grep -q "res_valid is x" "$work/check.log"; then
    echo "fourstate_missing_reset: the check failed for another reason"
    tail -5 "$work/check.log"
    exit 1
fi
grep -m 1 "res_valid is x" "$work/check.log"
echo "fourstate_missing_reset: 1 passed, 0 failed"
