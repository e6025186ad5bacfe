#!/usr/bin/env bash
# ============================================================================
# signoff_all.sh : both levels built and signed off, then every project check
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/signoff_all
mkdir -p "$log_dir"
summary=$log_dir/summary.txt
: > "$summary"
start_all=$SECONDS

# run NAME COMMAND...
run() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$log_dir/$name.log" 2>&1; then
        echo "PASS  $name ($((SECONDS - start)) s)" | tee -a "$summary"
    else
        echo "FAIL  $name ($((SECONDS - start)) s), see $log_dir/$name.log" | tee -a "$summary"
        tail -n 15 "$log_dir/$name.log" | sed 's/^/      /'
    fi
}

# A whole run passes only on SIGNOFF PASS. Its verdict line goes into the
# summary as printed.
signoff_level() {
    local level=$1
    signoff run "signoff/$level.toml" -j 8 || return 1
    tail -n 1 "$log_dir/$level.log" | grep -q "^SIGNOFF PASS"
}

# ---------------------------------------------------------------------------
# Partition, then the top, whose check of levels reads the partition's run
# ---------------------------------------------------------------------------
run build_part   make final-part views-part
run vgb_part     signoff_level vgb_part
run build_top    make final-top

# ---------------------------------------------------------------------------
# The top's run beside the project's checks
# ---------------------------------------------------------------------------
run vgb_top signoff_level vgb_top &
top=$!

run scan_shift   make scan-shift-part scan-shift-top
run reset_check  make reset-check-rtl reset-check-netlist
run flat_timing  make flat-timing
run clock_tree   make clock-tree-report
run utilization  make util-part util-top grid-reach-top
run slvt_share   make check-slvt
run rules_report make rules-report
run handoff      make handoff handoff-check

wait $top

# ---------------------------------------------------------------------------
# Verdicts
# ---------------------------------------------------------------------------
for level in vgb_part vgb_top; do
    echo "$level: $(grep -h '^SIGNOFF ' "$log_dir/$level.log" | tail -n 1)" | tee -a "$summary"
done
failed=$(grep -c "^FAIL" "$summary")
echo "signoff: $failed failed in $((SECONDS - start_all)) s" | tee -a "$summary"
[[ $failed -eq 0 ]]
