#!/usr/bin/env bash
# The spare report must fail on a routed database that has lost the xor2 cell of its first spare cluster.
set -euo pipefail
cd "$(dirname "$0")/../.."

routed=${SPARE_DB:-build/flow/6_final.odb}
work=build/tests/spare_cut
mkdir -p "$work"
[ -n "${PNR_RUN:-}" ] || { echo "spare_cut: PNR_RUN is not set; make test-checks sets it"; exit 1; }
[ -s "$routed" ] || { echo "spare_cut: $routed is missing"; exit 1; }

# REMOVED SPARE
cat > "$work/cut.tcl" <<'TCL'
read_db $::env(CUT_SOURCE)
set block [ord::get_db_block]
set property [odb::dbStringProperty_find $block spare_clusters]
if {$property eq "NULL"} { error "no spare clusters recorded" }
set name [lindex [$property getValue] 0]_xor2_0
set spare [$block findInst $name]
if {$spare eq "NULL"} { error "no $name" }
$spare setDoNotTouch 0
odb::dbInst_destroy $spare
write_db $::env(CUT_TARGET)
puts "CUT $name"
TCL
CUT_SOURCE="$routed" CUT_TARGET="$work/cut.odb" $PNR_RUN "$work/cut.tcl" > "$work/cut.log" 2>&1 ||
    { echo "spare_cut: the cut failed"; tail -3 "$work/cut.log"; exit 1; }
name=$(sed -n 's/^CUT \(spare_[0-9_]*xor2_0\)$/\1/p' "$work/cut.log")
[ -n "$name" ] || { echo "spare_cut: no spare was removed"; exit 1; }

if SPARE_DB="$work/cut.odb" SPARE_REPORT="$work/cut.rpt" timeout 900 $PNR_RUN scripts/spare_report.tcl \
        > "$work/report.log" 2>&1; then
    echo "spare_cut: the report passed without $name"
    exit 1
fi
if ! grep -m 1 "^SPARE FAIL $name is missing" "$work/report.log"; then
    echo "spare_cut: the report failed for another reason"
    tail -5 "$work/report.log"
    exit 1
fi
echo "spare_cut: 1 passed, 0 failed"
