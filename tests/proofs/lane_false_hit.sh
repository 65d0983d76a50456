#!/bin/bash
set -euo pipefail
name=lane_false_hit
source tests/proofs/common.sh

# the model as specified, and the two controls
for variant in spec any_count no_compare; do
    if ! timeout 300 yosys -q -l "$work/model_$variant.log" \
            -p "tcl tests/proofs/lane_false_hit_model.tcl $kit $work/$variant.il $variant $files" \
            > "$work/model_$variant.out" 2>&1; then
        grep '^PROOF\|ERROR' "$work/model_$variant.out" | tee -a "$work/summary.log" || true
        fail "the $variant model was not built"
    fi
done
if [ "$failures" -ne 0 ]; then
    exit 1
fi
grep '^PROOF' "$work/model_spec.out" | tee -a "$work/summary.log"

# the task file, with the models taken from this run's work folder
sed "s#\.\./\.\./build/proofs/lane_false_hit/#$PWD/$work/#" tests/proofs/lane_false_hit.sby > "$work/lane_false_hit.sby"

declare -A task_pid

start_task() {
    local task=$1
    (cd tests/proofs && timeout 600 sby -f -d "../../$work/$task" "../../$work/lane_false_hit.sby" "$task") \
        > "$work/sby_$task.log" 2>&1 &
    task_pid[$task]=$!
}

# one task's verdict lines in the summary, its sby status returned
run_task() {
    local task=$1
    local status=0
    wait "${task_pid[$task]}" || status=$?
    grep 'summary: \|DONE' "$work/sby_$task.log" | grep -v 'Elapsed process\|trace:' \
        | sed "s/^SBY .*\] /$task: /" | tee -a "$work/summary.log"
    return $status
}

# The four tasks are independent, so they run side by side: the proof alone
# takes about five minutes.
for task in prove cover any_count no_compare; do
    start_task "$task"
done

# the mutant needs lane F's A stage to meet a move of its own clause
status=0
run_task prove || status=$?
if [ "$status" -ne 0 ] || ! grep -q 'successful proof by k-induction' "$work/sby_prove.log"; then
    fail "the proof did not pass (status $status)"
fi

# lane F's A stage does meet moves, and the tracked clause takes every list operation
status=0
run_task cover || status=$?
for point in meet meet_tracked tracked_moved tracked_removed tracked_inserted; do
    if ! grep -q "reached cover statement lane_false_hit_check.$point " "$work/sby_cover.log"; then
        fail "cover point $point was not reached (status $status)"
    fi
done

# Without the count rule of list F the clause can still be listed when lane F
# reads it, and the property itself must fail.
status=0
run_task any_count || status=$?
if [ "$status" -ne 2 ] || ! grep -q 'failed assertion lane_false_hit_check.hit ' "$work/sby_any_count.log"; then
    fail "the control without the count rule did not fail on hit (status $status)"
fi

# without lane T's compare in A a removal takes a stale position
status=0
run_task no_compare || status=$?
if [ "$status" -ne 2 ] || ! grep -q 'failed assertion lane_false_hit_check.removed ' "$work/sby_no_compare.log"; then
    fail "the control without lane T's compare did not fail on removed (status $status)"
fi

finish
