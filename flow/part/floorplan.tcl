# ============================================================================
# floorplan.tcl : partition die, macros, pins, taps and scan swap
# ============================================================================

source flow/common/libs.tcl
source flow/common/scan.tcl
source flow/part/macros.tcl
source flow/part/settings.tcl

set out $::env(VGB_OUT)
file mkdir $out/reports

vgb_read_lefs
vgb_read_liberty SS
read_verilog $out/1_synth.v
link_design $part_top
read_sdc $part_func_sdc

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set site  [[$db findMaster $vgb_tap_cell] getSite]
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]
set tap_width   [expr {double([[$db findMaster $vgb_tap_cell] getWidth]) / $dbu}]

proc snap {value grid} {
    expr {floor($value / $grid + 1e-6) * $grid}
}

# ===========================================================================
# Size
# ===========================================================================
# Cell area as placed: flops at the size of their scan twin, many-pin cells
# with one padding site on each side, and a tap every tap distance in a row.
set cell_area  0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    set width [expr {double([$master getWidth]) / $dbu}]
    if {$signals >= 5} {
        set width [expr {$width + 2 * $site_width}]
    }
    set cell_area [expr {$cell_area + $width * $row_height}]
}

set macro_master [[lindex $macros 0] getMaster]
set macro_width  [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]

# Width: four macro pairs and their channels span the core, backs of
# neighbouring pairs one halo on each side apart.
set pair_gap   [expr {2 * $part_halo}]
set estimate   [expr {($cell_area + $macro_area) / $part_utilization}]
set core_width [expr {max(sqrt($estimate), 8 * $macro_width + 4 * $part_channel + 3 * $pair_gap)}]
set core_width [expr {ceil($core_width / (8 * $site_width)) * 8 * $site_width}]
set taps       [expr {($estimate / $core_width / $row_height) * ($core_width / $part_tap_distance + 2)}]
set tap_area   [expr {$taps * $tap_width * $row_height}]
set core_area  [expr {($cell_area + $tap_area + $macro_area) / $part_utilization}]
set core_height [expr {ceil($core_area / $core_width / (8 * $row_height)) * 8 * $row_height}]
set channel    [expr {($core_width - 8 * $macro_width - 3 * $pair_gap) / 4}]

set margin $part_core_margin
set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
    -site $vgb_site
source $vgb_platform_dir/openRoad/make_tracks.tcl

set sizing [open $out/reports/floorplan_size.txt w]
puts $sizing [format "%-26s %10.1f um2" "cells with padding" $cell_area]
puts $sizing [format "%-26s %10.1f um2" "taps, estimated" $tap_area]
puts $sizing [format "%-26s %10.1f um2" "macros" $macro_area]
puts $sizing [format "%-26s %10.1f um2" "core" [expr {$core_width * $core_height}]]
puts $sizing [format "%-26s %10.3f x %.3f um" "core" $core_width $core_height]
puts $sizing [format "%-26s %10.3f x %.3f um" "die" $die_width $die_height]
puts $sizing [format "%-26s %10.3f um" "macro channel" $channel]
puts $sizing [format "%-26s %10.1f %%" "starting utilization" \
    [expr {100 * ($cell_area + $tap_area + $macro_area) / ($core_width * $core_height)}]]
close $sizing

# ===========================================================================
# Macros
# ===========================================================================
# Macro m is half m%2 of bank m/2. Channel j holds bank j in the north row
# and bank j+4 below it, the two banks that the drain joins into word j of a
# row. Lower edges sit on the M4 pitch so that the pins land on tracks.
set macros [part_macros]
if {[llength $macros] != 16} {
    error "floorplan: [llength $macros] macros, 16 expected"
}

set core_x [expr {$margin}]
set core_top [expr {$margin + $core_height}]
set pitch_m4 0.048
set north_y [snap [expr {$core_top - $macro_height}] $pitch_m4]
set south_y [expr {$north_y - $macro_height}]

set plan [open $out/reports/floorplan_macros.txt w]
set m 0
foreach inst $macros {
    set bank [expr {$m / 2}]
    set half [expr {$m % 2}]
    set pair [expr {$bank % 4}]
    set row  [expr {$bank / 4}]
    set pair_x [expr {$core_x + $pair * (2 * $macro_width + $channel + $pair_gap)}]
    if {$half == 0} {
        set x $pair_x
    } else {
        set x [expr {$pair_x + $macro_width + $channel}]
    }
    set x [snap $x $site_width]
    set y [expr {$row == 0 ? $north_y : $south_y}]
    set orient [part_macro_orient $m]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set halo [expr {round($part_halo * $dbu)}]
    odb::dbBox_create $inst $halo $halo $halo $halo
    puts $plan [format "%-40s bank %d half %d  %-2s  %8.3f %8.3f" [$inst getName] $bank $half $orient $x $y]
    incr m
}
close $plan

# ===========================================================================
# Rows and taps
# ===========================================================================
tapcell \
    -distance $part_tap_distance \
    -tapcell_master $vgb_tap_cell \
    -endcap_master $vgb_tap_cell \
    -halo_width_x $part_halo \
    -halo_width_y $part_halo

# ===========================================================================
# Pins
# ===========================================================================
# Each group is spread evenly over its stretch of the south edge, in the
# order of its list and bits ascending, on M5 tracks.
set track      0.048
set track_base 0.012
set pin_count  0
foreach {group patterns} $part_pin_groups {
    set names {}
    foreach pattern $patterns {
        set bits {}
        foreach port [get_ports $pattern] {
            lappend bits [get_full_name $port]
        }
        lappend names {*}[lsort -dictionary $bits]
    }
    lassign [dict get $part_pin_spans $group] from to
    set begin [expr {$from * $die_width}]
    set step  [expr {($to - $from) * $die_width / [llength $names]}]
    if {$step < $part_pin_spacing} {
        error "floorplan: [llength $names] pins of group $group are closer than $part_pin_spacing um"
    }
    set index 0
    foreach name $names {
        set x [expr {$begin + ($index + 0.5) * $step}]
        set x [expr {$track_base + round(($x - $track_base) / $track) * $track}]
        place_pin -pin_name $name -layer $part_pin_layer -location [list $x 0] -force_to_die_boundary
        incr index
    }
    incr pin_count $index
}
set ports [llength [get_ports *]]
if {$pin_count != $ports} {
    error "floorplan: $pin_count pins placed of $ports ports"
}

# ===========================================================================
# Scan
# ===========================================================================
vgb_scan_swap scan_en

write_db $out/2_floorplan.odb
report_design_area
