#!/bin/bash
set -euo pipefail
work=build/proofs/score_width
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

mkdir -p "$work"
rm -f "$work"/*.log

# one proof, its verdict lines in the summary, yosys status returned
prove() {
    local variant=$1
    local status=0
    timeout 300 yosys -q -l "$work/$variant.yosys.log" \
        -p "tcl tests/proofs/score_width.tcl $variant $kit $files" > "$work/$variant.log" 2>&1 || status=$?
    grep '^PROOF' "$work/$variant.log" | tee -a "$work/summary.log" || true
    return $status
}

failures=0

# the mutant, which must be equivalent while break scores keep the specification's bound
status=0
prove bounded || status=$?
if [ "$status" -ne 0 ] || ! grep -q '^PROOF PASS .*, bounded:' "$work/summary.log"; then
    echo "score_width: FAIL, the proof did not pass (status $status)" | tee -a "$work/summary.log"
    failures=$((failures + 1))
fi

# Without the bound the same proof must fail on the mutated bit, or it proves nothing.
status=0
prove free || status=$?
if [ "$status" -ne 1 ] || ! grep -q '^PROOF FAIL .*, free: \\score0_gold \[13\]' "$work/summary.log"; then
    echo "score_width: FAIL, the control without the bound did not fail on score0 bit 13 (status $status)" | tee -a "$work/summary.log"
    failures=$((failures + 1))
fi

if [ "$failures" -ne 0 ]; then
    exit 1
fi
echo "score_width: PASS in ${SECONDS} s" | tee -a "$work/summary.log"
