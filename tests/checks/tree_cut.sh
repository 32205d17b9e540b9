#!/usr/bin/env bash
# The tree check must fail on a routed DEF whose first leaf clock net has lost its driver, and on the ref tree
# held to an insertion limit below its figure.
set -euo pipefail
cd "$(dirname "$0")/../.."

routed=${TREE_DEF:-build/flow/6_final.def}
work=build/tests/tree_cut
mkdir -p "$work"
[ -s "$routed" ] || { echo "tree_cut: $routed is missing"; exit 1; }

# CUT LEAF
awk '!done && /^    - clknet_leaf_/ { line = $0; sub(/ \( clkbuf_leaf_[^ ]* X \)/, "", line); if (line != $0) { done = 1; print line; next } } { print }' \
    "$routed" > "$work/cut.def"
if cmp -s "$routed" "$work/cut.def"; then
    echo "tree_cut: no leaf clock net found in $routed"
    exit 1
fi

failures=0
if make -s tree-check-def TREE_DEF="$work/cut.def" TREE_CORNER=ss TREE_LIMITS="ref 3.5 0.6" \
        TREE_REPORT="$work/cut.rpt" > "$work/cut.log" 2>&1; then
    echo "tree_cut: the check passed a cut tree"
    failures=$((failures + 1))
else
    grep -m 1 "reached by no clock" "$work/cut.log" || { echo "tree_cut: the cut tree failed for another reason"; tail -3 "$work/cut.log"; failures=$((failures + 1)); }
fi

# LIMIT BELOW THE FIGURE
if make -s tree-check-def TREE_DEF="$routed" TREE_CORNER=ss TREE_LIMITS="ref 1.0 0.6" \
        TREE_REPORT="$work/limit.rpt" > "$work/limit.log" 2>&1; then
    echo "tree_cut: the check passed the ref tree against a 1.0 ns limit"
    failures=$((failures + 1))
else
    grep -m 1 "TREE FAIL ref insertion" "$work/limit.log" || { echo "tree_cut: the limit run failed for another reason"; tail -3 "$work/limit.log"; failures=$((failures + 1)); }
fi
echo "tree_cut: $((2 - failures)) passed, $failures failed"
[ $failures -eq 0 ]
