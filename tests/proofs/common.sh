# Sourced by each proof script, which sets name first.
# PROOF_DESIGN names another design file, such as the patched copy's
design=${PROOF_DESIGN:-design.json}
work=build/${PROOF_WORK:-proofs}/$name
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
files=$(python3 -c 'import json; print(" ".join(json.load(open("'"$design"'"))["files"]))')
failures=0

mkdir -p "$work"
rm -f "$work"/*.log "$work"/*.il

fail() {
    echo "$name: FAIL, $1" | tee -a "$work/summary.log"
    failures=$((failures + 1))
}

# one yosys script, its verdict lines in the summary, yosys status returned
prove() {
    local label=$1
    shift
    local status=0
    timeout 300 yosys -q -l "$work/$label.yosys.log" -p "tcl $*" > "$work/$label.log" 2>&1 || status=$?
    grep '^PROOF' "$work/$label.log" | tee -a "$work/summary.log" || true
    return $status
}

finish() {
    if [ "$failures" -ne 0 ]; then
        exit 1
    fi
    echo "$name: PASS in ${SECONDS} s" | tee -a "$work/summary.log"
}
