# ============================================================================
# eco.tcl : reroute of router violations left at macro pins
# ============================================================================

source flow/common/libs.tcl
source flow/common/corners.tcl
source flow/part/settings.tcl

set out $::env(VGB_OUT)

vgb_read_corners {SS FF}
vgb_read_lefs
read_db $out/6_route.odb

set ::clock_tree_built 1
read_sdc [vgb_flow_sdc $part_func_sdc $out/route/vgb_part.flow.sdc]
vgb_set_wire_rc
set_routing_layers -signal $part_signal_layers -clock $part_clock_layers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc drc_boxes {file} {
    set input [open $file]
    set text [read $input]
    close $input
    set pattern {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)}
    set boxes {}
    foreach {- x0 y0 x1 y1} [regexp -all -inline $pattern $text] {
        lappend boxes [list $x0 $y0 $x1 $y1]
    }
    return $boxes
}

# Signal nets with wire within reach of any of the boxes (microns).
proc nets_near {boxes reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set areas [lmap box $boxes {
        lassign $box x0 y0 x1 y1
        list [expr {round(($x0 - $reach) * $dbu)}] [expr {round(($y0 - $reach) * $dbu)}] \
             [expr {round(($x1 + $reach) * $dbu)}] [expr {round(($y1 + $reach) * $dbu)}]
    }]
    set found {}
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $iterator begin $wire
        set hit 0
        while {!$hit && [$iterator next $shape]} {
            foreach area $areas {
                lassign $area a0 b0 a1 b1
                if {[$shape xMax] >= $a0 && [$shape xMin] <= $a1 && [$shape yMax] >= $b0 && [$shape yMin] <= $b1} {
                    set hit 1
                    break
                }
            }
        }
        if {$hit} {
            lappend found $net
        }
    }
    return $found
}

# ===========================================================================
# Knots
# ===========================================================================
# The violations sit where a pin of the register file lies beside the end of
# its own supply stripe. Every wire around each place is taken out and
# routed again with another seed, in a wider area each try.
set report $out/reports/route_drc.rpt
set count [llength [drc_boxes $report]]
set tries {{7 1.5} {13 3.0} {29 5.0}}
foreach try $tries {
    if {$count == 0} break
    lassign $try seed reach
    set nets [nets_near [drc_boxes $report] $reach]
    puts "eco: $count violations, rerouting [llength $nets] nets within $reach um, seed $seed"
    global_route -start_incremental
    foreach net $nets {
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route -output_drc $out/reports/eco_drc.rpt -droute_end_iter 64 -or_seed $seed -verbose 1
    set report $out/reports/eco_drc_check.rpt
    detailed_route -check_only -output_drc $report
    set count [llength [drc_boxes $report]]
}
file copy -force $report $out/reports/route_drc.rpt
set count_file [open $out/reports/route_drc_count.txt w]
puts $count_file [format "%-24s %6d" "router violations" $count]
close $count_file

foreach obstruction [[ord::get_db_block] getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
global_connect
check_placement -verbose
write_db $out/6_eco.odb
