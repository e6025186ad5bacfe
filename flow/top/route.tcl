# ============================================================================
# route.tcl : top global and detailed routing, fill
# ============================================================================

source flow/common/libs.tcl
source flow/common/corners.tcl
source flow/common/padding.tcl
source flow/common/report.tcl
source flow/common/clock_nets.tcl
source flow/top/settings.tcl

set out $::env(VGB_OUT)
set corners {SS FF}
set slack_file $out/reports/slack_route.txt
file delete $slack_file
file mkdir $out/route

top_read_corners $corners
read_db $out/5_cts.odb

set ::clock_tree_built 1
read_sdc [top_flow_sdc $out/route/vgb_top.flow.sdc]

top_set_wire_rc
set rcx_rules $vgb_platform_dir/rcx_patterns.rules
set_extraction_rules_file $rcx_rules
set_dont_use $vgb_dont_use_layout
vgb_pad_cells

# Signals up to M7, and the clock above its leaf buffers on M6 and M7, where
# the floorplan's obstructions already close the kept tracks. The clock nets
# are named as well, since the layer setting for clocks alone left some of
# them on the signal layers.
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers
set trunk [lmap net [vgb_trunk_nets core_clk] {$net getName}]
set_net_routing -layers $top_clock_layers [get_nets $trunk]
puts "trunk nets held to $top_clock_layers: [llength $trunk]"

# ===========================================================================
# Global route
# ===========================================================================
global_route -congestion_report_file $out/reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
vgb_corner_slacks $slack_file grt $corners

# ===========================================================================
# Repair on global routes
# ===========================================================================
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin $top_setup_margin -skip_remap
repair_timing -hold -hold_margin $top_hold_margin -setup_margin $top_setup_margin -max_buffer_percent 30
vgb_pad_cells
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
vgb_corner_slacks $slack_file grt_fix $corners

foreach corner $corners {
    set name [string tolower $corner]
    report_checks -path_delay max -scene $corner -group_path_count 5 -fields {fanout cap slew} -digits 1 \
        > $out/reports/grt_setup_$name.txt
    report_checks -path_delay min -scene $corner -group_path_count 5 -fields {fanout cap slew} -digits 1 \
        > $out/reports/grt_hold_$name.txt
}

# ===========================================================================
# Detailed route
# ===========================================================================
proc drc_count {file} {
    set count 0
    if {[file exists $file]} {
        set input [open $file]
        foreach line [split [read $input] \n] {
            if {[string match "violation type:*" [string trim $line]]} {
                incr count
            }
        }
        close $input
    }
    return $count
}

detailed_route \
    -output_drc $out/reports/route_drc_first.rpt \
    -droute_end_iter 64 \
    -verbose 1

# A further call goes on from the wires that the last one left, so calls
# are repeated while the count falls.
set violations [drc_count $out/reports/route_drc_first.rpt]
foreach call {1 2 3} {
    if {$violations == 0} break
    detailed_route -output_drc $out/reports/route_drc_more.rpt -droute_end_iter 64 -verbose 1
    set left [drc_count $out/reports/route_drc_more.rpt]
    puts "router call $call: $violations violations before, $left after"
    if {$left >= $violations} {
        set violations $left
        break
    }
    set violations $left
}

# Pin access can leave a clock net on M4 or M5 away from its pins, which the
# manufacturability rules forbid. Such nets are routed again, each time with
# another seed.
set trunk_reach [expr {round(0.5 * [[ord::get_db_block] getDbUnitsPerMicron])}]
foreach seed {17 31 47} {
    set nets [vgb_trunk_off_layer core_clk {M6 M7} $trunk_reach]
    if {![llength $nets]} break
    puts "trunk rework, seed $seed: [join [lmap net $nets {$net getName}] {, }]"
    global_route -start_incremental
    foreach net $nets {
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route -output_drc $out/reports/route_drc_trunk.rpt -droute_end_iter 64 -or_seed $seed -verbose 1
}
puts "trunk nets off M6 and M7: [llength [vgb_trunk_off_layer core_clk {M6 M7} $trunk_reach]]"
write_db $out/route/detailed.odb

# ===========================================================================
# Routed repair
# ===========================================================================
# Only when extraction shows a setup miss or hold below the routed margin,
# since each round reroutes. The margin covers the difference between this
# session, where the port budgets take one reference register for both
# corners, and the sign-off command, which takes it at each corner: on the
# m_vox_tready paths at FF that difference was 5 to 7 ps (run R18).
extract_parasitics -for_timing -ext_model_file $rcx_rules

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints choose as they are read. Read again on the routed
# tree, they choose it as the sign-off command does.
read_sdc [top_flow_sdc $out/route/vgb_top.flow.sdc]
vgb_corner_slacks $slack_file detailed $corners
set routed_misses 0
foreach corner $corners {
    if {[worst_slack -max -scene $corner] < 0 || [worst_slack -min -scene $corner] < $top_routed_hold_margin} {
        set routed_misses 1
    }
}
puts "routed repair: [expr {$routed_misses ? {run} : {not needed}}]"
if {$routed_misses} {
    repair_routed_timing \
        -rounds       1 \
        -skip_layers \
        -setup_margin 0 \
        -hold_margin  $top_routed_hold_margin \
        -extract_args [list -ext_model_file $rcx_rules] \
        -design_args  {-slew_margin 10 -cap_margin 10} \
        -route_args   {-droute_end_iter 64}
}

detailed_route -check_only -output_drc $out/reports/route_drc.rpt
set router_violations [drc_count $out/reports/route_drc.rpt]
set count_file [open $out/reports/route_drc_count.txt w]
puts $count_file [format "%-24s %6d" "router violations" $router_violations]
close $count_file

# ===========================================================================
# Fill
# ===========================================================================
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# The database is written before extraction, which drops the router's
# patches.
vgb_report_area $out/reports/route_area.txt
write_db $out/6_route.odb

extract_parasitics -for_timing -ext_model_file $rcx_rules
vgb_corner_slacks $slack_file route $corners
