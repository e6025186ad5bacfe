# ============================================================================
# ci_steps.sh : the CI steps and their order, sourced by ci.sh
# ============================================================================

# lock and function: testbench, coverage and mutants of both levels
# The top's mutants are the longest step of CI, so they get the most
# threads; the layout chain ends within minutes and frees its own.
function_runs() {
    signoff run signoff/vgb_part.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_part -j 6 \
        > build/ci/signoff_part.log 2>&1 &
    local part=$!
    signoff run signoff/vgb_top.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_top -j 8 \
        > build/ci/signoff_top.log 2>&1 &
    local top=$!
    local status=0
    wait $part || status=1
    wait $top || status=1
    tail -n 14 build/ci/signoff_part.log build/ci/signoff_top.log
    return $status
}

# ---------------------------------------------------------------------------
# Without layout
# ---------------------------------------------------------------------------
#    name          needs         after         command
step lock          ""            ""            signoff lock
step function      ""            ""            function_runs
step slack_gate    ""            ""            make check-slack-bad
step reset_rtl     ""            ""            make reset-check-rtl
step lanes         ""            ""            make lanes-check lanes-check-bad

# ---------------------------------------------------------------------------
# Layout: one chain of make calls on the build folders
# ---------------------------------------------------------------------------
step part_place    ""            ""            make place-part
step part_plan     "part_place"  ""            make check-floorplan-part check-floorplan-part-bad util-part util-part-bad
step part_route    "part_place"  "part_plan"   make final-part views-part
step part_rules    "part_route"  ""            make dfm-part dfm-part-bad
step top_place     "part_route"  "part_rules"  make place-top
step top_util      "top_place"   ""            make util-top grid-reach-top grid-reach-bad
step top_route     "top_place"   "top_util"    make final-top
step top_rules     "top_route"   ""            make dfm-top dfm-top-bad

# ---------------------------------------------------------------------------
# Checks on finished stages, beside the chain
# ---------------------------------------------------------------------------
step part_early    "part_place"  ""            signoff run signoff/vgb_part.toml --early build/vgb_part/4_place.def --out build/ci/early_part -j 2
step part_placed   "part_place"  ""            tclsh scripts/slack_gate.tcl vgb_part placed build/vgb_part/reports/place_timing.txt
step part_routed   "part_route"  ""            tclsh scripts/slack_gate.tcl vgb_part routed build/vgb_part/reports/final_slack.txt
step part_equiv    "part_route"  ""            make eq-part
step top_early     "top_place"   ""            signoff run signoff/vgb_top.toml --early build/vgb_top/4_place.def --out build/ci/early_top -j 2
step top_placed    "top_place"   ""            tclsh scripts/slack_gate.tcl vgb_top placed build/vgb_top/reports/place_timing.txt
step top_routed    "top_route"   ""            tclsh scripts/slack_gate.tcl vgb_top routed build/vgb_top/reports/final_slack.txt
step top_equiv     "top_route"   ""            make eq-top
step slvt          "top_route"   ""            make check-slvt check-slvt-bad check-top-sources check-top-sources-bad
step scan_shift    "top_route"   ""            make scan-shift-part scan-shift-top scan-shift-bad
step reset_netlist "top_route"   ""            make reset-check-netlist reset-check-bad
step flat_timing   "top_route"   ""            make flat-timing flat-timing-bad
step clock_tree    "top_route"   ""            make clock-tree-report clock-tree-report-bad
step handoff       "top_route"   ""            make handoff handoff-check handoff-check-bad rules-report-bad
