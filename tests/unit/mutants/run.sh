#!/usr/bin/env bash
# Proof that sign-off's surviving control mutant of the butterfly's line
# flag (the reset of line_first[0] taken out) cannot change an output under
# the specification's reset of 40 cycles or more: with resets of two cycles
# or more the flags of the butterfly and its mutant agree (k-induction), and
# with resets of one cycle the same harness must fail with a counterexample.
# Parameters are those of the lanes' g_pair[1].u_bf2ii (SPAN 1, STEP 2).
#   tests/unit/mutants/run.sh [work folder]     about three minutes
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
work=${1:-$repo/build/unit_mutants}
rm -rf "$work"
mkdir -p "$work"
python3 "$here/make_mutant.py" "$work"

prove() {  # name minimum-reset
  cat > "$work/$1.sby" <<SBY
[options]
mode prove
depth 12

[engines]
smtbmc z3

[script]
read_slang ral_pkg.sv fft_butterfly.sv fft_butterfly_mutant.sv butterfly_reset_equiv.sv --top butterfly_reset_equiv -G MIN_RESET=$2 -G SPAN=1 -G STEP=2 -G INVERT=0 -G IN_REG=0
prep -top butterfly_reset_equiv

[files]
$repo/rtl/ral_pkg.sv
$repo/rtl/fft_butterfly.sv
$work/fft_butterfly_mutant.sv
$here/butterfly_reset_equiv.sv
SBY
  (cd "$work" && timeout 1200 sby -f "$1.sby" > "$1.log" 2>&1) || true
  tail -1 "$work/$1.log"
}

result=$(prove legal_reset 2)
case "$result" in
  *"DONE (PASS"*) echo "legal resets: mutant equivalent (k-induction passed)";;
  *) echo "legal resets: proof did not pass: $result"; exit 1;;
esac
result=$(prove short_reset 1)
case "$result" in
  *"DONE (FAIL"*) echo "one-cycle resets: counterexample found, as it must be";;
  *) echo "one-cycle resets: expected a counterexample, got: $result"; exit 1;;
esac
