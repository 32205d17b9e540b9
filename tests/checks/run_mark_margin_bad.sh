#!/usr/bin/env bash
# The run_mark margin check must fail at ss on a copy of the routed views whose clear passes a long delay chain
# in front of run_mark's RESET_B.
set -euo pipefail
cd "$(dirname "$0")/../.."

work=${RUN_MARK_DIR:-build/tests/run_mark_margin}
stages=${RUN_MARK_DELAY_STAGES:-64}
delay_cell=sky130_fd_sc_hd__dlygate4sd3_1
mkdir -p "$work"
for name in RUN_MARK_NETLIST RUN_MARK_SPEF RUN_MARK_SRAM_LIB RUN_MARK_RELEASE_TIME RUN_MARK_ASSERT_TIME RUN_MARK_MARGIN; do
    [ -n "${!name:-}" ] || { echo "run_mark_margin_bad: $name is not set; make test-run-mark-margin sets it"; exit 1; }
done
for file in "$RUN_MARK_NETLIST" "$RUN_MARK_SPEF"; do
    [ -s "$file" ] || { echo "run_mark_margin_bad: $file is missing"; exit 1; }
done
export RUN_MARK_CORNER=ss

# ROUTED VIEWS
# The chain is built on the register that the check itself traces, and only a passing layout makes the test mean anything.
if ! timeout 900 sta -no_init -exit scripts/run_mark_margin.tcl > "$work/routed.log" 2>&1; then
    echo "run_mark_margin_bad: the routed views do not pass"
    grep "^RUN MARK" "$work/routed.log" || tail -n 3 "$work/routed.log"
    exit 1
fi
register=$(sed -n 's/^RUN MARK ss register \(.*\), cleared from .*$/\1/p' "$work/routed.log")
[ -n "$register" ] || { echo "run_mark_margin_bad: no register in $work/routed.log"; exit 1; }

# DELAYED NETLIST
# Each delay cell drives the next, and the last one drives RESET_B.
REGISTER="$register" awk -v stages="$stages" -v cell="$delay_cell" '
    BEGIN { register = ENVIRON["REGISTER"] }
    $1 ~ /^sky130_/ { inside = ($2 == register || $2 == "\\" register) }
    inside && /\.RESET_B\(/ {
        start = index($0, ".RESET_B(") + 9
        finish = index(substr($0, start), ")")
        clear = substr($0, start, finish - 1)
        $0 = substr($0, 1, start - 1) "run_mark_delay_net_" stages substr($0, start + finish - 1)
        inside = 0
    }
    /^endmodule/ && clear != "" {
        for (stage = 1; stage <= stages; stage++) print " wire run_mark_delay_net_" stage ";"
        for (stage = 0; stage < stages; stage++) {
            input = stage == 0 ? clear : "run_mark_delay_net_" stage
            print " " cell " run_mark_delay_" stage " (.A(" input "),"
            print "    .X(run_mark_delay_net_" (stage + 1) "));"
        }
    }
    { print }
    END { if (clear == "") exit 1 }
' "$RUN_MARK_NETLIST" > "$work/delayed.v" || { echo "run_mark_margin_bad: no RESET_B of $register in $RUN_MARK_NETLIST"; exit 1; }

# DELAYED EXTRACTION
# The clear net keeps its wires and ends at the first delay cell. The chain's own nets are short lumped wires.
escaped=$(printf '%s' "$register" | sed 's/[^A-Za-z0-9_]/\\&/g')
reference=$(ESCAPED="$escaped" awk '$2 == ENVIRON["ESCAPED"] && $1 ~ /^\*[0-9]+$/ { print $1; exit } /^\*D_NET/ { exit }' "$RUN_MARK_SPEF")
reference=${reference:-$escaped}
PIN="$reference:RESET_B" awk -v stages="$stages" -v cell="$delay_cell" '
    BEGIN { pin = ENVIRON["PIN"] }
    {
        hit = 0
        for (field = 1; field <= NF; field++) if ($field == pin) { $field = "run_mark_delay_0:A"; hit = 1 }
        if (hit) {
            moved++
            if ($1 == "*I" && $(NF - 1) == "*D") $NF = cell
        }
        print
    }
    END {
        if (!moved) exit 1
        for (stage = 1; stage <= stages; stage++) {
            load = stage == stages ? pin : "run_mark_delay_" stage ":A"
            print ""
            print "*D_NET run_mark_delay_net_" stage " 0.002"
            print "*CONN"
            print "*I run_mark_delay_" (stage - 1) ":X O *D " cell
            print "*I " load " I"
            print "*CAP"
            print "1 " load " 0.002"
            print "*RES"
            print "1 run_mark_delay_" (stage - 1) ":X " load " 10"
            print "*END"
        }
    }
' "$RUN_MARK_SPEF" > "$work/delayed_ss.spef" || { echo "run_mark_margin_bad: no $reference:RESET_B in $RUN_MARK_SPEF"; exit 1; }

# DELAYED VIEWS MUST FAIL
if RUN_MARK_NETLIST="$work/delayed.v" RUN_MARK_SPEF="$work/delayed_ss.spef" timeout 900 sta -no_init -exit \
        scripts/run_mark_margin.tcl > "$work/delayed.log" 2>&1; then
    echo "run_mark_margin_bad: the check passed a clear delayed by $stages cells"
    grep "^RUN MARK" "$work/delayed.log"
    exit 1
fi
grep "^RUN MARK ss \(register\|clear\|release\)" "$work/delayed.log" || true
if ! grep -m 1 "^RUN MARK FAIL ss release margin" "$work/delayed.log"; then
    echo "run_mark_margin_bad: the delayed views failed for another reason"
    tail -n 3 "$work/delayed.log"
    exit 1
fi
echo "run_mark_margin_bad: a clear delayed by $stages cells fails, as expected"
