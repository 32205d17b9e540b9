#!/usr/bin/env bash
# The tree check and the trunk report must each fail on a routed layout whose clock_gate_0 has lost its output.
set -euo pipefail
cd "$(dirname "$0")/../.."

routed=${GATE_CUT_DB:-build/flow/6_final.odb}
work=build/tests/gate_cut
mkdir -p "$work"
[ -n "${PNR_RUN:-}" ] || { echo "gate_cut: PNR_RUN is not set; make test-checks sets it"; exit 1; }
[ -s "$routed" ] || { echo "gate_cut: $routed is missing"; exit 1; }

# CUT GATE
cat > "$work/cut.tcl" <<'TCL'
read_db $::env(CUT_SOURCE)
set gate [[ord::get_db_block] findInst clock_gate_0]
if {$gate eq "NULL"} { error "no clock_gate_0" }
set output [$gate findITerm GCLK]
if {[$output getNet] eq "NULL"} { error "clock_gate_0 drives nothing" }
$gate setDoNotTouch 0
[$output getNet] setDoNotTouch 0
$output disconnect
write_db $::env(CUT_TARGET).odb
write_def $::env(CUT_TARGET).def
puts "CUT clock_gate_0"
TCL
CUT_SOURCE="$routed" CUT_TARGET="$work/cut" $PNR_RUN "$work/cut.tcl" > "$work/cut.log" 2>&1 ||
    { echo "gate_cut: the cut failed"; tail -3 "$work/cut.log"; exit 1; }
grep -q "^CUT clock_gate_0$" "$work/cut.log" || { echo "gate_cut: clock_gate_0 was not cut"; exit 1; }

failures=0
if make -s tree-check-def TREE_DEF="$work/cut.def" TREE_CORNER=ss TREE_LIMITS="ref 3.5 0.6" \
        TREE_REPORT="$work/tree.rpt" > "$work/tree.log" 2>&1; then
    echo "gate_cut: the tree check passed a cut clock gate"
    failures=$((failures + 1))
else
    grep -m 1 "^TREE FAIL clock_gate_0 reaches no register" "$work/tree.log" ||
        { echo "gate_cut: the tree check failed for another reason"; tail -3 "$work/tree.log"; failures=$((failures + 1)); }
fi
if make -s trunk-report-db TRUNK_DB="$work/cut.odb" TRUNK_CORNER=ff TRUNK_REPORT="$work/trunk.rpt" \
        > "$work/trunk.log" 2>&1; then
    echo "gate_cut: the trunk report passed a cut clock gate"
    failures=$((failures + 1))
else
    grep -m 1 "^TRUNK FAIL clock_gate_0 below the trunk reaches no register" "$work/trunk.log" ||
        { echo "gate_cut: the trunk report failed for another reason"; tail -3 "$work/trunk.log"; failures=$((failures + 1)); }
fi
echo "gate_cut: $((2 - failures)) passed, $failures failed"
[ $failures -eq 0 ]
