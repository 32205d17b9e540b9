#!/usr/bin/env bash
# The chain trace must fail on the routed netlist of the ECO when the spare flip-flop that the ECO made functional
# is not listed as off the chains, and pass when it is.
set -euo pipefail
cd "$(dirname "$0")/../.."

good=${SCAN_NETLIST:-build/checks/scan/netlist.v}
patch=${ECO_PATCH:-build/eco2/eco_patch.tsv}
work=build/tests/scan_spare_unlisted
mkdir -p "$work"
[ -s "$good" ] || { echo "scan_spare_unlisted: $good is missing; make scan-netlist writes it"; exit 1; }
[ -s "$patch" ] || { echo "scan_spare_unlisted: $patch is missing; make patch writes it"; exit 1; }
listed=$(awk -F'\t' '$1 == "use" && $2 ~ /_dfrtp_/ { print "--off-chain " $2 }' "$patch")
[ -n "$listed" ] || { echo "scan_spare_unlisted: the patch uses no spare flip-flop"; exit 1; }

# LISTED
# shellcheck disable=SC2086
scripts/scan_chains.py "$good" $listed --lengths "$work/lengths.txt" --logic "$work/logic.v" > "$work/listed.log"

# NOT LISTED
if scripts/scan_chains.py "$good" --lengths "$work/unlisted_lengths.txt" --logic "$work/unlisted_logic.v" \
    > "$work/unlisted.log" 2>&1; then
    echo "scan_spare_unlisted: the trace passed a functional spare flip-flop that no ECO lists"
    exit 1
fi
grep -q "drives logic but is not listed as off the chains" "$work/unlisted.log" || {
    echo "scan_spare_unlisted: the trace failed for another reason"; tail -n 3 "$work/unlisted.log"; exit 1; }
grep "drives logic" "$work/unlisted.log"
echo "scan_spare_unlisted: the trace fails on an unlisted functional spare, as expected"
