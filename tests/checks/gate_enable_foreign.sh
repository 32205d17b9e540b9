#!/usr/bin/env bash
# The enable-cone check of make gated must fail on a gated netlist in which every set of enable flip-flops got a gate,
# those whose enable starts on another clock too.
set -euo pipefail
cd "$(dirname "$0")/../.."

synth=${GATE_FOREIGN_SYNTH:-build/synth/ptu.v}
work=build/tests/gate_enable_foreign
[ -s "$synth" ] || { echo "gate_enable_foreign: $synth is missing"; exit 1; }
for name in GATING_LIBERTY GATING_MACRO_LIBERTY; do
    [ -n "${!name:-}" ] || { echo "gate_enable_foreign: $name is not set; make test-checks-placed sets it"; exit 1; }
done
mkdir -p "$work"

# EVERY SET GATED
grep -oE '^\s*sky130_fd_sc_hd__edfxtp_1\s+\S+' "$synth" | awk '{ name = $2; sub(/^\\/, "", name); print "ptu/" name }' > "$work/all.sel"
[ -s "$work/all.sel" ] || { echo "gate_enable_foreign: no enable flip-flops in $synth"; exit 1; }
: > "$work/holds.tsv"
GATING_INPUT="$synth" GATING_OUTPUT="$work/ptu.v" GATING_LEAST_BITS=4 GATING_SELECTION="$work/all.sel" GATING_HOLDS="$work/holds.tsv" \
    yosys -q -l "$work/gating.log" -c synth/clock_gating.tcl > /dev/null ||
    { echo "gate_enable_foreign: the gating pass failed"; tail -3 "$work/gating.log"; exit 1; }

if python3 scripts/enable_cones.py --gates "$work/ptu.v" constraints/func.sdc > "$work/check.out" 2>&1; then
    echo "gate_enable_foreign: FAIL, the check passed a gate whose enable starts on another clock"; exit 1
fi
grep -q 'take an enable from another clock' "$work/check.out" ||
    { echo "gate_enable_foreign: FAIL, the check failed for another reason"; cat "$work/check.out"; exit 1; }
echo "gate_enable_foreign: $(sed 's/^enable_cones: //' "$work/check.out" | cut -c 1-120)"
echo "gate_enable_foreign: 1 passed, 0 failed"
