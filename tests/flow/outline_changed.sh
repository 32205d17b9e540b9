#!/bin/bash
# The floorplan check must reject a placed design whose die and core differ from the outline frozen at RTL freeze.
set -euo pipefail
cd "$(dirname "$0")/../.."

placed=build/flow/3_place.def
work=build/tests/outline_changed
mkdir -p "$work"
cp build/flow/2_floorplan.def "$work/2_floorplan.def"

# The die grows by 9.2 um to the east, as a floorplan sized from a larger netlist would make it.
awk '!done && /^DIEAREA / { $7 = $7 + 9200; done = 1 } { print }' "$placed" > "$work/3_place.def"
if cmp -s "$placed" "$work/3_place.def"; then
    echo "outline_changed: no DIEAREA found in $placed"
    exit 1
fi

if make -s check-floorplan-def CHECK_DEF="$work/3_place.def" > "$work/check.log" 2>&1; then
    echo "outline_changed: the check passed a changed outline"
    exit 1
fi
if ! grep -q "FAIL die is .*, not the frozen" "$work/check.log"; then
    echo "outline_changed: the check failed for another reason"
    tail -5 "$work/check.log"
    exit 1
fi
grep "FAIL die is" "$work/check.log"
echo "outline_changed: 1 passed, 0 failed"
