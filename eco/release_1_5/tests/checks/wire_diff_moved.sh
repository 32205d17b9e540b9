#!/usr/bin/env bash
# The wire comparison must fail on a held net whose wire has moved, and on a listed net that changes a frozen layer.
set -euo pipefail
cd "$(dirname "$0")/../.."

start=${ECO_START_DEF:-build/release_1_4/build/flow/6_final.def}
lef=${FLOW_HOME:?FLOW_HOME is not set}/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
work=build/tests/wire_diff_moved
mkdir -p "$work"
[ -s "$start" ] || { echo "wire_diff_moved: $start is missing"; exit 1; }

# MOVED SEGMENTS
# The first met2 segment of the NETS section grows by one track, and so does the first met4 segment.
python3 - "$start" "$work/moved.def" "$work/nets.txt" <<'PYTHON'
import re
import sys

source, target, nets = sys.argv[1:4]
moved = {}
net = None
in_nets = False
with open(source) as handle, open(target, "w") as output:
    for line in handle:
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            in_nets = False
        elif in_nets and line.strip().startswith("- "):
            net = line.split()[1]
        elif in_nets:
            for layer in ("met2", "met4"):
                match = re.match(r"(\s+(?:NEW|\+ ROUTED) %s \( \d+ )(\d+)( \) \( \* )(\d+)( \).*)" % layer, line)
                if layer not in moved and match and net not in moved.values():
                    line = match.group(1) + match.group(2) + match.group(3) + str(int(match.group(4)) + 340) + match.group(5) + "\n"
                    moved[layer] = net
                    break
        output.write(line)
if len(moved) != 2:
    sys.exit("wire_diff_moved: no met2 and met4 segments found")
with open(nets, "w") as handle:
    handle.write(moved["met4"] + "\n")
print(f"MOVED met2 {moved['met2']} met4 {moved['met4']}")
PYTHON
listed_net=$(cat "$work/nets.txt")

if python3 scripts/wire_diff.py "$start" "$work/moved.def" --lef "$lef" --nets "$work/nets.txt" \
        --frozen via3,met4,via4,met5 > "$work/diff.log" 2>&1; then
    echo "wire_diff_moved: the comparison passed two moved segments"
    exit 1
fi
status=0
grep -q "^  net .* changed but is not in $work/nets.txt" "$work/diff.log" ||
    { echo "wire_diff_moved: the held net's move was not named"; status=1; }
grep -qF "net $listed_net changes frozen layers met4" "$work/diff.log" ||
    { echo "wire_diff_moved: the frozen layer's change was not named"; status=1; }
[ $status -eq 0 ] || { tail -5 "$work/diff.log"; exit 1; }
grep "^  net" "$work/diff.log"
echo "wire_diff_moved: 2 passed, 0 failed"
