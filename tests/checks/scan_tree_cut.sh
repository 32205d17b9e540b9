#!/usr/bin/env bash
# The scan tree report must fail on a routed database whose first scan_en leaf has lost its input.
set -euo pipefail
cd "$(dirname "$0")/../.."

routed=${SCAN_TREE_DB:-build/flow/6_final.odb}
work=build/tests/scan_tree_cut
mkdir -p "$work"
[ -n "${PNR_RUN:-}" ] || { echo "scan_tree_cut: PNR_RUN is not set; make test-checks sets it"; exit 1; }
[ -s "$routed" ] || { echo "scan_tree_cut: $routed is missing"; exit 1; }

# CUT LEAF
# The leaf and its input net are dont_touch, which blocks a disconnect, so both are cleared first.
cat > "$work/cut.tcl" <<'TCL'
read_db $::env(CUT_SOURCE)
set leaf [[ord::get_db_block] findInst scan_en_leaf_0]
if {$leaf eq "NULL"} { error "no scan_en_leaf_0" }
set enables 0
foreach iterm [$leaf getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach load [[$iterm getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "SCE" && [[$load getInst] findITerm SCD] ne "NULL"} { incr enables }
    }
}
set input [$leaf findITerm A]
$leaf setDoNotTouch 0
[$input getNet] setDoNotTouch 0
$input disconnect
write_db $::env(CUT_TARGET)
puts "CUT scan_en_leaf_0 $enables"
TCL
CUT_SOURCE="$routed" CUT_TARGET="$work/cut.odb" $PNR_RUN "$work/cut.tcl" > "$work/cut.log" 2>&1 ||
    { echo "scan_tree_cut: the cut failed"; tail -3 "$work/cut.log"; exit 1; }
enables=$(sed -n 's/^CUT scan_en_leaf_0 \([0-9]*\)$/\1/p' "$work/cut.log")
[ "${enables:-0}" -gt 0 ] || { echo "scan_tree_cut: scan_en_leaf_0 drives no scan enable"; exit 1; }

if SCAN_TREE_DB="$work/cut.odb" SCAN_TREE_REPORT="$work/cut.rpt" timeout 900 $PNR_RUN scripts/scan_tree_report.tcl \
        > "$work/report.log" 2>&1; then
    echo "scan_tree_cut: the report passed a cut scan_en leaf"
    exit 1
fi
if ! grep -m 1 "^scan_en: SCE pins not reached through the tree ($enables)" "$work/report.log"; then
    echo "scan_tree_cut: the report failed for another reason"
    tail -5 "$work/report.log"
    exit 1
fi
echo "scan_tree_cut: 1 passed, 0 failed"
