# ============================================================================
# report.tcl : timing and area summaries written after each stage
# ============================================================================

# Worst paths as start, end, slack and logic depth, one line each, followed
# by the full report of the worst few.
proc vgb_report_timing {file {count 30}} {
    set report [open $file w]
    puts $report [format "%-24s %10.1f ps" "worst setup slack" [sta::worst_slack -max]]
    puts $report [format "%-24s %10.1f ps" "total negative slack" [sta::total_negative_slack -max]]
    puts $report [format "%-24s %10.1f ps" "worst hold slack" [sta::worst_slack -min]]
    puts $report ""
    puts $report [format "%9s %5s  %-48s %s" slack depth start end]
    foreach path_end [find_timing_paths -path_delay max -group_path_count $count -sort_by_slack] {
        set depth -1
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[$pin is_driver] && ![$pin is_top_level_port]} {
                incr depth
            }
        }
        set start [get_full_name [get_property $path_end startpoint]]
        set end   [get_full_name [get_property $path_end endpoint]]
        puts $report [format "%9.1f %5d  %-48s %s" [get_property $path_end slack] $depth $start $end]
    }
    close $report
}

proc vgb_report_area {file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set counts [dict create cells 0 buffers 0 taps 0 flops 0 macros 0 SLVT 0 fill 0]
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} {
            dict incr counts macros
            continue
        }
        if {[regexp {^(FILLER|DECAP)} $name] || [string match *SPACER* [$master getType]]} {
            dict incr counts fill
            continue
        }
        if {[$master getType] eq "CORE_WELLTAP"} {
            dict incr counts taps
            continue
        }
        dict incr counts cells
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[regexp {^(BUF|HB)} $name]} {
            dict incr counts buffers
        }
        if {[regexp {^(DFF|SDF)} $name]} {
            dict incr counts flops
        }
        if {[string match *_SL $name]} {
            dict incr counts SLVT
        }
    }
    set report [open $file w]
    dict for {name value} $counts {
        puts $report [format "%-24s %10d" $name $value]
    }
    puts $report [format "%-24s %10.1f um2" "cell area" $cell_area]
    puts $report [format "%-24s %10.1f %%" "SLVT share" [expr {100.0 * [dict get $counts SLVT] / max(1, [dict get $counts cells])}]]
    close $report
}
