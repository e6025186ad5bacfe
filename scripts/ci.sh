#!/usr/bin/env bash
# ============================================================================
# ci.sh : CI steps side by side with a pass and fail count
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
state_dir=$log_dir/state
rm -rf "$state_dir"
mkdir -p "$log_dir" "$state_dir"
start_all=$SECONDS

# step NAME NEEDS AFTER COMMAND...
# Each step starts in the background as soon as every step in NEEDS has
# passed and every step in AFTER has ended. A step whose prerequisite failed
# is counted as failed, because a check that cannot run is never a pass.
# Steps that run make on a layout stage are chained through AFTER, so that
# no two of them update one build folder at the same time.
step() {
    local name=$1 needs=$2 after=$3
    shift 3
    (
        local need
        for need in $needs $after; do
            while [[ ! -f $state_dir/$need ]]; do
                sleep 5
            done
        done
        for need in $needs; do
            if [[ $(cat "$state_dir/$need") != pass ]]; then
                echo "FAIL  $name (needs $need)"
                echo fail > "$state_dir/$name"
                return
            fi
        done
        local start=$SECONDS
        if "$@" >"$log_dir/$name.log" 2>&1; then
            echo "PASS  $name ($((SECONDS - start)) s, at $((SECONDS - start_all)) s)"
            echo pass > "$state_dir/$name"
        else
            {
                echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
                tail -n 25 "$log_dir/$name.log" | sed 's/^/      /'
            } | cat
            echo fail > "$state_dir/$name"
        fi
    ) &
}

source scripts/ci_steps.sh
wait

passed=$(grep -lx pass "$state_dir"/* 2>/dev/null | wc -l)
failed=$(grep -Lx pass "$state_dir"/* 2>/dev/null | wc -l)
echo "ci: $passed passed, $failed failed in $((SECONDS - start_all)) s"
[[ $failed -eq 0 && $passed -gt 0 ]]
