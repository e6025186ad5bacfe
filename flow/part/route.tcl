# ============================================================================
# route.tcl : partition global and detailed routing, fill
# ============================================================================

source flow/common/libs.tcl
source flow/common/corners.tcl
source flow/common/padding.tcl
source flow/common/report.tcl
source flow/common/clock_nets.tcl
source flow/part/macros.tcl
source flow/part/settings.tcl

set out $::env(VGB_OUT)
set corners {SS FF}
set slack_file $out/reports/slack_route.txt
file delete $slack_file
file mkdir $out/route

vgb_read_corners $corners
vgb_read_lefs
read_db $out/5_cts.odb

set ::clock_tree_built 1
read_sdc [vgb_flow_sdc $part_func_sdc $out/route/vgb_part.flow.sdc]

vgb_set_wire_rc
set_wire_rc -clock -layers {M4 M5}
set rcx_rules $vgb_platform_dir/rcx_patterns.rules
set_extraction_rules_file $rcx_rules
set_dont_use $vgb_dont_use_layout
vgb_pad_cells

# Signals on M2 to M5, and the clock above its leaf buffers on M4 and M5.
# The clock nets are named as well, since the layer setting for clocks
# covers only nets that reach no register, and leaves the nets into the
# register files' clock gates and behind them on the lower layers.
set_routing_layers -signal $part_signal_layers -clock $part_clock_layers
set trunk [lmap net [vgb_trunk_nets core_clk] {$net getName}]
set_net_routing -layers $part_clock_layers [get_nets $trunk]
puts "trunk nets held to $part_clock_layers: [llength $trunk]"

# ===========================================================================
# Register-file pin edges
# ===========================================================================
# The register file's M4 pins end 0.024 um short of its M4 supply stripes.
# A via dropped from M5 onto a pin overhangs a stripe end, so M5 is closed
# along each pin edge and the pins are reached on M4 from the channel. The
# obstructions go again before the database is handed on (eco.tcl).
set m5 [[ord::get_db_tech] findLayer M5]
set edge_width [expr {round(0.144 * [[ord::get_db_block] getDbUnitsPerMicron])}]
foreach inst [part_macros] {
    set box [$inst getBBox]
    set pins_low  {}
    set pins_high {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        lappend pins_low  [$pin xMin] [$pin yMin]
        lappend pins_high [$pin xMax] [$pin yMax]
    }
    set pin_x [tcl::mathfunc::min {*}[lmap {x y} $pins_low {set x}]]
    set pin_y0 [tcl::mathfunc::min {*}[lmap {x y} $pins_low {set y}]]
    set pin_y1 [tcl::mathfunc::max {*}[lmap {x y} $pins_high {set y}]]
    if {$pin_x == [$box xMin]} {
        set x0 [$box xMin]
        set x1 [expr {[$box xMin] + $edge_width}]
    } else {
        set x0 [expr {[$box xMax] - $edge_width}]
        set x1 [$box xMax]
    }
    odb::dbObstruction_create [ord::get_db_block] $m5 $x0 $pin_y0 $x1 $pin_y1
}
puts "M5 closed along [llength [[ord::get_db_block] getObstructions]] register-file pin edges"

# ===========================================================================
# Global route
# ===========================================================================
# Over the macros only M5 is open, so wires that cross between channels
# pass below the south macro row or through the margin above the north one.
# The router found fewer tracks at both places than global routing counted,
# so global routing gets less capacity there.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set macros [part_macros]
set south [expr {double([tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] yMin}]]) / $dbu}]
set north [expr {double([tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] yMax}]]) / $dbu}]
set right [expr {double([$die xMax]) / $dbu}]
set top   [expr {double([$die yMax]) / $dbu}]
foreach layer {M2 M3 M4} {
    set_global_routing_region_adjustment [list 0 [expr {$south - 3.0}] $right [expr {$south + 2.0}]] \
        -layer $layer -adjustment 0.3
    set_global_routing_region_adjustment [list 0 [expr {$north - 1.0}] $right $top] \
        -layer $layer -adjustment 0.5
}

global_route -congestion_report_file $out/reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
vgb_corner_slacks $slack_file grt $corners

# ===========================================================================
# Repair on global routes
# ===========================================================================
# One round: in a second one the repair's new wires went round the macros
# once routed and lost more than it gained.
set setup_margin 10
set hold_margin  8

global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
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
# Antennas
# ===========================================================================
# The kit has no antenna rules, so the check is expected to find nothing.
set antennas [check_antennas -report_file $out/reports/route_antenna_grt.txt]
puts "antenna violations on global routes: $antennas"

# ===========================================================================
# Detailed route and routed repair
# ===========================================================================
detailed_route \
    -output_drc $out/reports/route_drc_first.rpt \
    -droute_end_iter 64 \
    -verbose 1

# The router gives up once a call stops gaining, and a further call goes on
# from the wires that it left, so calls are repeated while the count falls.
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

set violations [drc_count $out/reports/route_drc_first.rpt]
foreach call {1 2 3 4} {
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
write_db $out/route/detailed.odb

# Late nets are not moved to faster layers, which reroutes the wires in
# their way and undoes the crowded macro edge.
repair_routed_timing \
    -rounds       1 \
    -skip_layers \
    -setup_margin 0 \
    -hold_margin  5 \
    -extract_args [list -ext_model_file $rcx_rules] \
    -design_args  {-slew_margin 10 -cap_margin 10} \
    -route_args   {-droute_end_iter 64}

# A few violations can stay knotted at a macro pin. The signal nets named in
# them lose their wires and are routed again, twice at most.
detailed_route -check_only -output_drc $out/reports/route_drc.rpt
set router_violations [drc_count $out/reports/route_drc.rpt]
foreach attempt {1 2} {
    if {$router_violations == 0} break
    set nets {}
    set input [open $out/reports/route_drc.rpt]
    foreach {- name} [regexp -all -inline {net:(\S+)} [read $input]] {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets $name $net
        }
    }
    close $input
    puts "rerouting [dict size $nets] nets: [dict keys $nets]"
    global_route -start_incremental
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $out/reports/route_drc.rpt -droute_end_iter 64 -verbose 1
    detailed_route -check_only -output_drc $out/reports/route_drc.rpt
    set router_violations [drc_count $out/reports/route_drc.rpt]
}
set count_file [open $out/reports/route_drc_count.txt w]
puts $count_file [format "%-24s %6d" "router violations" $router_violations]
close $count_file

# ===========================================================================
# Fill
# ===========================================================================
# The channel-mouth blockages go first, since every row must be filled. Each
# threshold flavour has its own fillers, and the new instances join the
# supplies by the global connections.
foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
}
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# The database is written before extraction, which drops the router's
# patches.
vgb_report_area $out/reports/route_area.txt
write_db $out/6_route.odb

extract_parasitics -for_timing -ext_model_file $rcx_rules
vgb_corner_slacks $slack_file route $corners
