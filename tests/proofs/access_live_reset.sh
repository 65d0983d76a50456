#!/bin/bash
set -euo pipefail
name=access_live_reset
source tests/proofs/common.sh

# the mutant, which must be equivalent
status=0
prove u_search.u_list.access_live tests/proofs/reset_equivalence.tcl u_search.u_list.access_live $kit $files || status=$?
if [ "$status" -ne 0 ] || ! grep -q '^PROOF PASS u_search.u_list.access_live:' "$work/summary.log"; then
    fail "the proof did not pass (status $status)"
fi

# The same proof on registers that reset does change must fail, or it proves nothing.
for register in u_search.u_list.count u_search.u_list.read_issued; do
    status=0
    prove "$register" tests/proofs/reset_equivalence.tcl "$register" $kit $files || status=$?
    if [ "$status" -ne 1 ] || ! grep -q "^PROOF FAIL $register:" "$work/summary.log"; then
        fail "the control on $register did not fail (status $status)"
    fi
done

finish
