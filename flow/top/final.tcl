# ============================================================================
# final.tcl : final top database, netlist, parasitics and timing
# ============================================================================

source flow/common/libs.tcl
source flow/common/corners.tcl
source flow/common/clocks.tcl
source flow/common/report.tcl
source flow/top/settings.tcl

set out   $::env(VGB_OUT)
set final $out/final
set spef  $final/vgb_top.spef
file mkdir $final $out/reports

set corners {SS FF}
top_read_corners $corners
read_db $out/6_route.odb

# ===========================================================================
# Database, DEF and netlist
# ===========================================================================
# Written before extraction, which drops the router's patches.
write_def $final/vgb_top.def
write_db  $final/vgb_top.odb
write_verilog -remove_cells {FILLER* TAPCELL*} $final/vgb_top.v

# ===========================================================================
# Extraction and final timing
# ===========================================================================
top_set_wire_rc
extract_parasitics -ext_model_file $vgb_platform_dir/rcx_patterns.rules
write_spef $spef
foreach corner $corners {
    read_spef -corner $corner $spef
}

# Read on the extracted tree, the constraints choose the register that the
# port budgets count from as the sign-off command does.
set ::clock_tree_built 1
read_sdc [top_flow_sdc $final/vgb_top.flow.sdc]

file delete $out/reports/final_slack.txt
vgb_corner_slacks $out/reports/final_slack.txt final $corners
foreach corner $corners {
    set name [string tolower $corner]
    report_checks -path_delay max -scene $corner -group_path_count 5 -fields {fanout cap slew} -digits 1 \
        > $out/reports/final_setup_$name.txt
    report_checks -path_delay min -scene $corner -group_path_count 5 -fields {fanout cap slew} -digits 1 \
        > $out/reports/final_hold_$name.txt
}
vgb_report_timing $out/reports/final_timing.txt
vgb_report_clocks $out/reports/final_clock.txt     core_clk $corners
vgb_report_clocks $out/reports/final_clock_csr.txt csr_clk  $corners
vgb_report_area   $out/reports/final_area.txt

# ===========================================================================
# Registers inside the partitions
# ===========================================================================
# Their clock arrives at the partition's pin plus the latency that the view
# gives inside, bracketed by the view's min and max tree paths for pin slews
# of 10 to 40 ps.
proc view_tree_paths {file} {
    set input [open $file]
    set text [read $input]
    close $input
    set start [string first {pin("core_clk")} $text]
    set paths {}
    foreach kind {min max} {
        set at [string first "timing_type : ${kind}_clock_tree_path" $text $start]
        regexp -start $at {values\("([^"]+)"\)} $text -> row
        set values [lrange [split $row ,] 2 4]
        dict set paths $kind [expr {$kind eq "min" ? [tcl::mathfunc::min {*}$values] : [tcl::mathfunc::max {*}$values]}]
    }
    return $paths
}

set report [open $out/reports/final_clock_partitions.txt w]
foreach corner $corners {
    set view [dict get {SS VGB_PART_LIB FF VGB_PART_LIB_FF} $corner]
    set paths [view_tree_paths $::env($view)]
    set early {}
    set late  {}
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == vgb_part" *] -filter "name == core_clk"] {
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> pin_early pin_late]} continue
        lappend early [expr {$pin_early + [dict get $paths min]}]
        lappend late  [expr {$pin_late + [dict get $paths max]}]
    }
    set low  [tcl::mathfunc::min {*}$early]
    set high [tcl::mathfunc::max {*}$late]
    puts $report [format "%-3s partition registers  min %6.1f  max %6.1f  spread %5.1f ps" \
        $corner $low $high [expr {$high - $low}]]
}
close $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/final_electrical.txt
