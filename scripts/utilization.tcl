# ============================================================================
# utilization.tcl : placed utilization of a layout database
# ============================================================================
# Reads VGB_CHECK_DB. Utilization is the standard-cell area over the core
# area left free by macros and hardened partitions with their halos. Fill and
# decap cells are left out, and taps count, since they take row space. The
# starting figure of the specification counts cells with their padding, taps
# and macros over the whole core, so it is printed with and without the
# padding of one site a side on cells of five or more signal pins. Exits 1
# above VGB_UTIL_LIMIT percent (75 unless set) or when nothing is found.

read_db $::env(VGB_CHECK_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set limit 75.0
if {[info exists ::env(VGB_UTIL_LIMIT)]} {
    set limit $::env(VGB_UTIL_LIMIT)
}

# Core and blocked area
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set macro_area 0.0
set macro_own 0.0
set cell_area 0.0
set pad_area 0.0
set tap_area 0.0
set cells 0
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_own [expr {$macro_own + $area}]
        set box [$inst getBBox]
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            set area [expr {double([$box getDX] + [$halo xMin] + [$halo xMax]) \
                * ([$box getDY] + [$halo yMin] + [$halo yMax]) / ($dbu * $dbu)}]
        }
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set type [$master getType]
    if {[string match *SPACER* $type] || [regexp {FILLER|DECAP} [$master getName]]} {
        continue
    }
    if {$type eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    }
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {$signals >= 5} {
        set pad_area [expr {$pad_area + 2 * $site_width * [$master getHeight] / $dbu}]
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
}

# Figures
set free_area [expr {$core_area - $macro_area}]
if {$cells == 0 || $free_area <= 0} {
    puts "FAIL: no standard cells or no free core area in $::env(VGB_CHECK_DB)"
    exit 1
}
set utilization [expr {100.0 * $cell_area / $free_area}]
set density [expr {100.0 * ($cell_area + $macro_own) / $core_area}]
puts [format "core area            %10.1f um2" $core_area]
puts [format "macros with halos    %10.1f um2" $macro_area]
puts [format "standard cells       %10d"       $cells]
puts [format "cell area            %10.1f um2 (taps %.1f um2)" $cell_area $tap_area]
puts [format "padding              %10.1f um2" $pad_area]
puts [format "cells and macros     %10.1f %%   of the core area" $density]
puts [format "with padding         %10.1f %%   of the core area" [expr {$density + 100.0 * $pad_area / $core_area}]]
puts [format "utilization          %10.1f %%   of the free area (limit %.1f %%)" $utilization $limit]
if {$utilization > $limit} {
    puts "FAIL: utilization above $limit%"
    exit 1
}
