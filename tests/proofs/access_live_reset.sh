#!/bin/bash
set -euo pipefail
work=build/proofs/access_live_reset
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

mkdir -p "$work"
rm -f "$work"/*.log

# one proof, its verdict lines in the summary, yosys status returned
prove() {
    local register=$1
    local status=0
    timeout 300 yosys -q -l "$work/$register.yosys.log" \
        -p "tcl tests/proofs/reset_equivalence.tcl $register $kit $files" > "$work/$register.log" 2>&1 || status=$?
    grep '^PROOF' "$work/$register.log" | tee -a "$work/summary.log" || true
    return $status
}

failures=0

# the mutant, which must be equivalent
status=0
prove u_search.u_list.access_live || status=$?
if [ "$status" -ne 0 ] || ! grep -q '^PROOF PASS u_search.u_list.access_live:' "$work/summary.log"; then
    echo "access_live_reset: FAIL, the proof did not pass (status $status)" | tee -a "$work/summary.log"
    failures=$((failures + 1))
fi

# The same proof on registers that reset does change must fail, or it proves nothing.
for register in u_search.u_list.count u_search.u_list.read_issued; do
    status=0
    prove "$register" || status=$?
    if [ "$status" -ne 1 ] || ! grep -q "^PROOF FAIL $register:" "$work/summary.log"; then
        echo "access_live_reset: FAIL, the control on $register did not fail (status $status)" | tee -a "$work/summary.log"
        failures=$((failures + 1))
    fi
done

if [ "$failures" -ne 0 ]; then
    exit 1
fi
echo "access_live_reset: PASS in ${SECONDS} s" | tee -a "$work/summary.log"
