#!/bin/bash
set -euo pipefail
name=score_width
source tests/proofs/common.sh

# the mutant, which must be equivalent while break scores keep the specification's bound
status=0
prove bounded tests/proofs/score_width.tcl bounded $kit $files || status=$?
if [ "$status" -ne 0 ] || ! grep -q '^PROOF PASS .*, bounded:' "$work/summary.log"; then
    fail "the proof did not pass (status $status)"
fi

# Without the bound the same proof must fail on the mutated bit, or it proves nothing.
status=0
prove free tests/proofs/score_width.tcl free $kit $files || status=$?
if [ "$status" -ne 1 ] || ! grep -q '^PROOF FAIL .*, free: \\score0_gold \[13\]' "$work/summary.log"; then
    fail "the control without the bound did not fail on score0 bit 13 (status $status)"
fi

finish
