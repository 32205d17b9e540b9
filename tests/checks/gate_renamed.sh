#!/usr/bin/env bash
# The cell causes must fail on a routed layout in which one clock gate copy carries a name outside the flow's rule.
set -euo pipefail
cd "$(dirname "$0")/../.."

flow=${GATE_RENAMED_FLOW:-build/flow}
work=$(realpath -m build/tests/gate_renamed)
mkdir -p "$work/flow"
[ -n "${PNR_RUN:-}" ] || { echo "gate_renamed: PNR_RUN is not set; make test-checks sets it"; exit 1; }
for stage in 2_floorplan 3_place 4_cts 5_route 5_eco 6_final; do
    [ -s "$flow/$stage.odb" ] || { echo "gate_renamed: $flow/$stage.odb is missing"; exit 1; }
    [ $stage = 6_final ] || ln -sfn "$(realpath "$flow/$stage.odb")" "$work/flow/$stage.odb"
done

# RENAMED COPY
cat > "$work/rename.tcl" <<'TCL'
read_db $::env(RENAME_SOURCE)
set copies [lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
    if {![regexp {^clock_gate_\d+_part_\d+$} [$inst getName]]} continue
    set inst
}]]
if {![llength $copies]} { error "no clock gate copy" }
set copy [lindex $copies 0]
set name [$copy getName]
$copy rename gate_copy_0
write_db $::env(RENAME_TARGET)
puts "RENAMED $name"
TCL
RENAME_SOURCE="$flow/6_final.odb" RENAME_TARGET="$work/flow/6_final.odb" $PNR_RUN "$work/rename.tcl" > "$work/rename.log" 2>&1 ||
    { echo "gate_renamed: the rename failed"; tail -3 "$work/rename.log"; exit 1; }
grep -m 1 "^RENAMED " "$work/rename.log" || { echo "gate_renamed: no copy was renamed"; exit 1; }

if make -s cell-causes LAYOUT_DIR="$work/flow" CELL_REPORT="$work/causes.rpt" > "$work/causes.log" 2>&1; then
    echo "gate_renamed: the cell causes passed a clock gate of no known cause"
    exit 1
fi
if ! grep -m 1 "^CELL CAUSES FAIL 1 cells of no known cause" "$work/causes.log"; then
    echo "gate_renamed: the cell causes failed for another reason"
    tail -5 "$work/causes.log"
    exit 1
fi
echo "gate_renamed: 1 passed, 0 failed"
