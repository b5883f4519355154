#!/bin/bash
# Model checking runs
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/model
mkdir -p "$build"

if ! command -v rumur > /dev/null; then
    echo "rumur not found, install the Debian package rumur" >&2
    exit 1
fi

passed=0
failed=0

# check NAME MODEL EXPECT [SED...]: EXPECT is empty when the model must pass,
# else the property or error that it must report
check() {
    local name=$1 model=$2 expect=$3
    shift 3
    local source=$build/$name.m
    sed "$@" "$model" > "$source"

    echo "model $name: compiling"
    if ! rumur --quiet --threads 4 --deadlock-detection off \
            --output "$build/$name.c" "$source" ||
       ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
        echo "model $name: FAIL, does not build"
        failed=$((failed + 1))
        return
    fi

    echo "model $name: checking"
    timeout 300 "$build/$name" > "$build/$name.log" 2>&1
    local status=$?
    local summary
    summary=$(grep -E '^\s+[0-9]+ states,' "$build/$name.log" | tail -1 | sed 's/^\s*//')
    if [ $status -eq 124 ]; then
        echo "model $name: FAIL, ran past 5 minutes"
        failed=$((failed + 1))
    elif [ -z "$expect" ] && [ $status -eq 0 ] &&
         grep -q 'No error found' "$build/$name.log"; then
        echo "model $name: pass, $summary"
        passed=$((passed + 1))
    elif [ -n "$expect" ] && [ $status -ne 0 ] &&
         grep -A2 'error trace for the error' "$build/$name.log" | grep -qF "$expect"; then
        echo "model $name: pass, fault found ($expect)"
        passed=$((passed + 1))
    else
        echo "model $name: FAIL, see $build/$name.log"
        grep -A2 'error trace for the error' "$build/$name.log" | tail -1
        failed=$((failed + 1))
    fi
}

link=$root/model/link.m
pipeline=$root/model/pipeline.m

# specified protocol and pipeline
check link "$link" "" -e ''
check pipeline "$pipeline" "" -e ''
check pipeline_plan_banks "$pipeline" "" \
    -e 's/^  BANKS: 2;/  BANKS: 4;/' -e 's/^  WRITE_BUFFER: 1;/  WRITE_BUFFER: 3;/'

# each fault switch must produce its counterexample
check link_engine_anytime "$link" "no read outstanding under another engine number" \
    -e 's/^  ENGINE_GUARD: true;/  ENGINE_GUARD: false;/'
check link_no_link_reset "$link" "credits conserved" \
    -e 's/^  LINK_RESET: true;/  LINK_RESET: false;/'
check link_free_on_data "$link" "no ring credit for a slot in use" \
    -e 's/^  FREE_AFTER_SEND: true;/  FREE_AFTER_SEND: false;/'
check pipeline_late_yield "$pipeline" "line lost or out of queue order" \
    -e 's/^  PREDICT_YIELD: true;/  PREDICT_YIELD: false;/'
check pipeline_head_lookup "$pipeline" "packet started before its end was allocated" \
    -e 's/^  LOOK_PAST: true;/  LOOK_PAST: false;/'
check pipeline_kept_choice "$pipeline" "complete packet waits behind an incomplete choice" \
    -e 's/^  CHOOSE_EVERY_CYCLE: true;/  CHOOSE_EVERY_CYCLE: false;/'
check pipeline_early_start "$pipeline" "incomplete packet started with the flag low" \
    -e 's/^  START_GATE: true;/  START_GATE: false;/'

echo "models: $passed passed, $failed failed"
[ $failed -eq 0 ]
