#!/bin/bash
# Runs the lock_fail miter with one patch applied to the copy of clock_control; exits as sby does, or 124 on time-out.
set -euo pipefail

patch_file=$1
work=$2
seconds=$3
proofs=$(dirname "$0")

# WORK FOLDER
# patch refuses an output path through the build link, so the real path is taken.
rm -rf "$work"
mkdir -p "$work/src"
work=$(realpath "$work")
cp "$proofs/lock_fail.sby" "$proofs/first_step.v" "$proofs/clock_gate_model.sv" "$proofs/lock_fail_miter.sv" "$work/"
cp rtl/sync_2ff.sv rtl/reset_sync.sv rtl/reset_control.sv "$work/src/"

# ORIGINAL AND MUTANT
# The clear order assertions are cut from both copies, because they check the design and not this claim.
strip_checks='/CLEAR ORDER CHECK/,/^endmodule/{/^endmodule/!d}'
sed "$strip_checks" rtl/clock_control.sv > "$work/src/clock_control.sv"
patch --fuzz=0 --silent --output="$work/src/patched.sv" rtl/clock_control.sv "$patch_file"
sed -e "$strip_checks" -e 's/^module clock_control (/module clock_control_mutant (/' "$work/src/patched.sv" \
  > "$work/src/clock_control_mutant.sv"
if grep -qw "assert" "$work/src/clock_control.sv" "$work/src/clock_control_mutant.sv"; then
  echo "run_proof: an assertion of clock_control is left in the proof's copies"
  exit 1
fi
grep -q "^module clock_control_mutant (" "$work/src/clock_control_mutant.sv"

# PROOF
cd "$work"
timeout "$seconds" sby -f lock_fail.sby
