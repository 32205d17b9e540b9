#!/bin/bash
# The floorplan check must reject a placed design in which one south-row SRAM is upright instead of mirrored (MX).
set -euo pipefail
cd "$(dirname "$0")/../.."

placed=build/flow/3_place.def
work=build/tests/macro_flipped
mkdir -p "$work"
cp build/flow/2_floorplan.def "$work/2_floorplan.def"

# The first SRAM placed FS (MX) is turned to N (R0).
awk '!done && / sky130_sram_1kbyte_1rw1r_32x256_8 .* FS ;/ { sub(/ FS ;$/, " N ;"); done = 1 } { print }' "$placed" > "$work/3_place.def"
if cmp -s "$placed" "$work/3_place.def"; then
    echo "macro_flipped: no mirrored SRAM found in $placed"
    exit 1
fi

if make -s check-floorplan-def CHECK_DEF="$work/3_place.def" > "$work/check.log" 2>&1; then
    echo "macro_flipped: the check passed a flipped SRAM"
    exit 1
fi
if ! grep -q "is R0, not MX" "$work/check.log"; then
    echo "macro_flipped: the check failed for another reason"
    tail -5 "$work/check.log"
    exit 1
fi
grep "is R0, not MX" "$work/check.log"
echo "macro_flipped: 1 passed, 0 failed"
