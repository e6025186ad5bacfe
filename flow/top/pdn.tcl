# ============================================================================
# pdn.tcl : top power grid on M8 and M9 with stacks to M5
# ============================================================================

source flow/common/libs.tcl
source flow/top/settings.tcl

set out $::env(VGB_OUT)

top_read_views
read_db $out/2_floorplan.odb

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$tech getDbUnitsPerMicron]

# ===========================================================================
# Nets
# ===========================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ===========================================================================
# Grid
# ===========================================================================
# Rails and M5 straps feed the spine cells. M8 and M9 cover the die. M6 and
# M7 carry no straps, because one track in four there is kept for chip nets.
define_pdn_grid -name top -voltage_domains CORE

set strap_spacing [expr {$top_strap_pitch / 2 - $top_strap_width}]
set m8_spacing    [expr {$top_m8_pitch / 2 - $top_strap_width}]
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing [expr {$top_m5_pitch / 2 - 0.120}] \
    -pitch $top_m5_pitch -offset 0.540
add_pdn_stripe -grid top -layer M9 -width $top_strap_width -spacing $strap_spacing \
    -pitch $top_strap_pitch -offset 2.000 -extend_to_boundary

# The rows between the die edge and the partitions' halos, south and north,
# are out of reach of the full straps, and so are the spine's outer rows. A
# narrow strap of each net over the margins, and of the far net at each edge
# of the spine, gives their M5 pieces stacks of their own where no full
# strap stands.
set core_box    [$block getCoreArea]
set core_low    [expr {[$core_box yMin] / double($dbu)}]
set core_high   [expr {[$core_box yMax] / double($dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set part_height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
        break
    }
}
set spine_low   [expr {$top_margin_y + $part_height}]
set spine_high  [expr {$spine_low + $top_spine}]
set edge_pitch  [expr {$top_edge_strap_width + $top_edge_strap_gap}]
set south_vss   [expr {$core_low + 0.010 + $top_edge_strap_width / 2}]
set north_vss   [expr {$core_high - 0.500}]
set edge_straps [list VSS $south_vss VDD [expr {$south_vss + $edge_pitch}] \
                      VSS $north_vss VDD [expr {$north_vss - $edge_pitch}] \
                      VSS [expr {$spine_low + $top_halo_y + 0.280}] \
                      VDD [expr {$spine_high - $top_halo_y - 1.500}]]
# Full M8 straps in pairs from the offset up to 1 um (the wide straps'
# spacing) short of the north margin straps. A narrow strap that would stand
# closer to a full strap than that is left out: the full strap there serves
# the same rows.
set north_limit [expr {$north_vss - $edge_pitch - ($top_edge_strap_width + $top_strap_width) / 2 - 1.0}]
set first_pair  [expr {$core_low + $top_strap_offset}]
set m8_pairs    [expr {int(floor(($north_limit - $first_pair - $top_m8_pitch / 2) / $top_m8_pitch)) + 1}]
add_pdn_stripe -grid top -layer M8 -width $top_strap_width -spacing $m8_spacing \
    -pitch $top_m8_pitch -offset $top_strap_offset -number_of_straps $m8_pairs -extend_to_boundary
set full_centers {}
for {set i 0} {$i < 2 * $m8_pairs} {incr i} {
    lappend full_centers [expr {$first_pair + $i * $top_m8_pitch / 2}]
}
puts [format "M8: %d strap pairs, centres %.3f to %.3f um" $m8_pairs [lindex $full_centers 0] [lindex $full_centers end]]
set kept_edges {}
foreach {net center} $edge_straps {
    set gap 1e9
    foreach full $full_centers {
        set gap [expr {min($gap, abs($center - $full) - ($top_strap_width + $top_edge_strap_width) / 2)}]
    }
    if {$gap < 1.0} {
        puts [format "edge strap %s at %.3f um left out: %.3f um from a full strap" $net $center $gap]
        continue
    }
    lappend kept_edges $net $center
}
foreach {net center} $kept_edges {
    add_pdn_stripe -grid top -layer M8 -width $top_edge_strap_width -nets $net \
        -pitch $top_strap_pitch -offset [expr {$center - $core_low}] -number_of_straps 1 -extend_to_boundary
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# A closer cut pitch between M8 and M9 breaks the GDS wire check.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

pdngen

# ===========================================================================
# Stacks from M5 to M8
# ===========================================================================
# Each crossing of an M5 strap or partition supply pin with an M8 strap of
# the same net gets single-cut stacks. V5 sits on the M5 shape, a short M6
# bar runs on a free M6 track to the nearest free M7 track, and V6 and V7
# stand there. Every M6 and M7 shape keeps clear of the kept tracks, which
# pdngen's own via arrays would cover.
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set via56 [$tech findVia VIA56]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]
set m6_tracks [[$block findTrackGrid $m6] getGridY]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set m6_half [expr {[$m6 getWidth] / 2}]
set m6_end  [expr {round(0.027 * $dbu)}]
set m7_half [expr {[$m7 getWidth] / 2}]

# The via enclosures alone on M7, and an M6 bar between nearby tracks, fall
# below the layers' minimum area, so both are drawn at least this long.
set min_length [expr {round(0.072 * $dbu)}]

# Free tracks inside a span, as {index position}.
# The clock trunk runs along the middle of the spine on M6. No stack takes
# an M6 track there, or the router drops the trunk to M4 and M5 around it,
# which the manufacturability rules forbid (run R19).
set spine_middle [expr {($spine_low + $spine_high) / 2}]
set ::trunk_band_low  [expr {round(($spine_middle - $top_trunk_band) * $dbu)}]
set ::trunk_band_high [expr {round(($spine_middle + $top_trunk_band) * $dbu)}]

proc free_tracks {tracks low high} {
    set found {}
    set i 0
    foreach position $tracks {
        if {$position >= $::trunk_band_low && $position <= $::trunk_band_high} {
            incr i
            continue
        }
        if {$position >= $low && $position <= $high && $i % $::top_kept_step != $::top_kept_phase} {
            lappend found [list $i $position]
        }
        incr i
    }
    return $found
}

proc nearest_free_track {tracks target} {
    set best {}
    set i 0
    foreach position $tracks {
        if {$i % $::top_kept_step != $::top_kept_phase && ($best eq "" || abs($position - $target) < abs($best - $target))} {
            set best $position
        }
        incr i
    }
    return $best
}

# M5 shapes of a net: the top's own straps and the partitions' supply pins.
proc m5_shapes {net} {
    global block m5
    set shapes {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [$sbox getTechLayer] eq $m5} {
                lappend shapes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] $::top_own_stacks]
            }
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock]} continue
        set transform [$inst getTransform]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach geometry [$mpin getGeometry] {
                if {[$geometry getTechLayer] ne $m5} continue
                set rect [$geometry getBox]
                $transform apply $rect
                lappend shapes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $::top_stacks]
            }
        }
    }
    return $shapes
}

proc m8_shapes {net} {
    global m8
    set shapes {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [$sbox getTechLayer] eq $m8} {
                lappend shapes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
    return $shapes
}

# Up to the shape's number of stacks a crossing, on M6 tracks two apart so that the V6
# and V7 cuts keep their spacing.
proc add_stacks {net_name} {
    global block dbu m6 m7 via56 via67 via78 m6_tracks m7_tracks m6_half m6_end
    global m7_half min_length
    set net [$block findNet $net_name]
    set swire [odb::dbSWire_create $net ROUTED]
    set margin [expr {round(0.1 * $dbu)}]
    set count 0
    set m8_list [m8_shapes $net]
    foreach strap [m5_shapes $net] {
        lassign $strap sx0 sy0 sx1 sy1 limit
        set x5 [expr {($sx0 + $sx1) / 2}]
        set x7 [nearest_free_track $m7_tracks $x5]
        foreach bar $m8_list {
            lassign $bar bx0 by0 bx1 by1
            if {$x7 < $bx0 || $x7 > $bx1 || $x5 < $bx0 || $x5 > $bx1} continue
            set low  [expr {max($sy0, $by0) + $margin}]
            set high [expr {min($sy1, $by1) - $margin}]
            if {$low >= $high} continue
            set placed 0
            foreach track [free_tracks $m6_tracks $low $high] {
                lassign $track index y6
                if {($index - $::top_kept_phase) % 2 == 0 || $placed >= $limit} continue
                set left  [expr {min($x5, $x7) - $m6_end}]
                set right [expr {max($x5, $x7) + $m6_end}]
                if {$right - $left < $min_length} {
                    set left  [expr {($left + $right - $min_length) / 2}]
                    set right [expr {$left + $min_length}]
                }
                odb::dbSBox_create $swire $via56 $x5 $y6 STRIPE
                odb::dbSBox_create $swire $m6 $left [expr {$y6 - $m6_half}] $right [expr {$y6 + $m6_half}] STRIPE
                odb::dbSBox_create $swire $via67 $x7 $y6 STRIPE
                odb::dbSBox_create $swire $m7 [expr {$x7 - $m7_half}] [expr {$y6 - $min_length / 2}] \
                    [expr {$x7 + $m7_half}] [expr {$y6 + $min_length / 2}] STRIPE
                odb::dbSBox_create $swire $via78 $x7 $y6 STRIPE
                incr placed
                incr count
            }
        }
    }
    puts "$net_name: $count stacks from M5 to M8"
}

add_stacks VDD
add_stacks VSS

check_power_grid -net VDD
check_power_grid -net VSS

write_db  $out/3_pdn.odb
write_def $out/3_pdn.def
