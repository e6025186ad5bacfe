# ============================================================================
# cts.tcl : top clock tree and repair at both corners
# ============================================================================

source flow/common/libs.tcl
source flow/common/corners.tcl
source flow/common/clocks.tcl
source flow/common/padding.tcl
source flow/common/report.tcl
source flow/top/settings.tcl
source flow/top/trunk.tcl

set out $::env(VGB_OUT)
set corners {SS FF}
set slack_file $out/reports/slack_cts.txt
file delete $slack_file

top_read_corners $corners
read_db $out/4_place.odb

set flow_sdc [top_flow_sdc $out/cts/vgb_top.flow.sdc]
read_sdc $flow_sdc
top_set_wire_rc
set_extraction_rules_file $vgb_platform_dir/rcx_patterns.rules
set_dont_use $vgb_dont_use_layout
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers

# ===========================================================================
# Trunk
# ===========================================================================
trunk_build
trunk_rules

# ===========================================================================
# Local trees
# ===========================================================================
# Only the nets below the taps get trees. The csr_clk gate's output is listed
# as well, since a net behind a gate is otherwise left unbuffered.
estimate_parasitics -placement
clock_tree_synthesis \
    -clk_nets  [trunk_tree_nets] \
    -root_buf  $top_root_buffer \
    -buf_list  $top_tree_buffers \
    -max_skew  $top_tree_skew \
    -apply_ndr root_only
report_cts -out_file $out/reports/cts_tree.txt

estimate_parasitics -placement
trunk_balance $::env(VGB_PART_LIB) SS
trunk_keep

# Port budgets count from the tree's mean arrival once it stands.
set ::clock_tree_built 1
read_sdc $flow_sdc
estimate_parasitics -placement
vgb_corner_slacks $slack_file tree $corners
vgb_report_clocks $out/reports/cts_clock_tree.txt core_clk $corners

# ===========================================================================
# Repair at both corners
# ===========================================================================
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin $top_setup_margin -skip_remap
repair_timing -hold -hold_margin $top_hold_margin -setup_margin $top_setup_margin -max_buffer_percent 30

vgb_pad_cells
detailed_placement
optimize_mirroring
check_placement -verbose

# ===========================================================================
# Figures
# ===========================================================================
estimate_parasitics -placement
vgb_corner_slacks $slack_file cts $corners
foreach corner $corners {
    set name [string tolower $corner]
    report_checks -path_delay max -scene $corner -group_path_count 5 -fields {fanout cap slew} -digits 1 \
        > $out/reports/cts_setup_$name.txt
    report_checks -path_delay min -scene $corner -group_path_count 5 -fields {fanout cap slew} -digits 1 \
        > $out/reports/cts_hold_$name.txt
}
vgb_report_timing $out/reports/cts_timing.txt
vgb_report_clocks $out/reports/cts_clock.txt core_clk $corners
vgb_report_clocks $out/reports/cts_clock_csr.txt csr_clk $corners
vgb_report_area   $out/reports/cts_area.txt

write_db $out/5_cts.odb
