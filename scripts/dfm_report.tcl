# ============================================================================
# dfm_report.tcl : manufacturability rule counts of a routed database
# ============================================================================
# Reads VGB_CHECK_DB unless a design is loaded already. VGB_CLOCK_LAYERS
# names the layers allowed to clock wire above the leaf buffers (M4 M5 in the
# partition, M6 M7 at the top). Prints three counts and exits 1 unless all
# read zero.

if {[ord::get_db_block] eq "NULL"} {
    read_db $::env(VGB_CHECK_DB)
}
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

set clock_layers {M4 M5}
if {[info exists ::env(VGB_CLOCK_LAYERS)]} {
    set clock_layers $::env(VGB_CLOCK_LAYERS)
}
set clock_port core_clk
set kept_layers {M6 M7}
set kept_step   4
set kept_phase  3
set least_pins  5

# Wire of a trunk net may leave its layers only to reach a pin of its driver
# or its loads, through the via stack and a short landing beside it.
set access_reach [expr {round(0.5 * $dbu)}]

# Shapes of a net's routed wire as {layer is_via x0 y0 x1 y1}.
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shapes {}
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            lappend shapes [list "" 1 [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        } else {
            lappend shapes [list [[$shape getTechLayer] getName] 0 \
                [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $shapes
}

# ===========================================================================
# (a) Clock wire above the leaf buffers off its layers
# ===========================================================================
# Clock nets above the leaf buffers, through clock gates, as the routing
# layer setting and the trunk rework take them (flow/common/clock_nets.tcl).
source flow/common/clock_nets.tcl

# Pin boxes of a net's instances, grown by the access reach.
proc pin_areas {net reach} {
    set areas {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set transform [$inst getTransform]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set rect [odb::Rect]
                $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                $transform apply $rect
                lappend areas [list [expr {[$rect xMin] - $reach}] [expr {[$rect yMin] - $reach}] \
                    [expr {[$rect xMax] + $reach}] [expr {[$rect yMax] + $reach}]]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend areas [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
            }
        }
    }
    return $areas
}

proc within_any {x0 y0 x1 y1 areas} {
    foreach area $areas {
        lassign $area a0 b0 a1 b1
        if {$x0 >= $a0 && $y0 >= $b0 && $x1 <= $a1 && $y1 <= $b1} {
            return 1
        }
    }
    return 0
}

set trunk [vgb_trunk_nets $clock_port]
set off_layer 0
set off_length 0.0
set unrouted 0
foreach net $trunk {
    set shapes [wire_shapes $net]
    if {![llength $shapes]} {
        incr unrouted
        continue
    }
    set areas [pin_areas $net $access_reach]
    foreach shape $shapes {
        lassign $shape layer via x0 y0 x1 y1
        if {$via || $layer in $clock_layers} continue
        if {[within_any $x0 $y0 $x1 $y1 $areas]} continue
        incr off_layer
        set off_length [expr {$off_length + double(max($x1 - $x0, $y1 - $y0)) / $dbu}]
    }
}

# ===========================================================================
# (b) Unpadded instances
# ===========================================================================
# A cell with five or more signal pins needs a free site on each side. A
# neighbour that abuts it directly counts against it unless it is a filler.
proc signal_pins {master} {
    set count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr count
        }
    }
    return $count
}

set rows {}
set many_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    set filler [expr {[$master getType] eq "CORE_SPACER"}]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $filler $inst]
}
set checked 0
set unpadded 0
set unpadded_names {}
dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    set count [llength $cells]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $cells $i] x0 x1 filler inst
        set master [$inst getMaster]
        if {$filler || [$master getType] ne "CORE" || [signal_pins $master] < $least_pins} continue
        incr checked
        set abutted 0
        if {$i > 0} {
            lassign [lindex $cells [expr {$i - 1}]] p0 p1 pfiller
            if {$p1 >= $x0 && !$pfiller} {
                set abutted 1
            }
        }
        if {$i < $count - 1} {
            lassign [lindex $cells [expr {$i + 1}]] n0 n1 nfiller
            if {$n0 <= $x1 && !$nfiller} {
                set abutted 1
            }
        }
        if {$abutted} {
            incr unpadded
            lappend unpadded_names [$inst getName]
        }
    }
}

# ===========================================================================
# (c) Signal wire on kept tracks
# ===========================================================================
# Kept tracks have index 3 mod 4 on each layer's grid, counted from the die
# origin. A signal shape on the layer that covers such a track counts.
set kept_hits 0
set kept_shapes 0
foreach layer_name $kept_layers {
    set layer [$tech findLayer $layer_name]
    set grid  [$block findTrackGrid $layer]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set kept {}
    if {$grid ne "NULL"} {
        set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
        for {set i $kept_phase} {$i < [llength $tracks]} {incr i $kept_step} {
            lappend kept [lindex $tracks $i]
        }
    }
    dict set kept_tracks $layer_name $kept
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach shape [wire_shapes $net] {
        lassign $shape layer via x0 y0 x1 y1
        if {$via || $layer ni $kept_layers} continue
        incr kept_shapes
        set horizontal [expr {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"}]
        set low  [expr {$horizontal ? $y0 : $x0}]
        set high [expr {$horizontal ? $y1 : $x1}]
        foreach track [dict get $kept_tracks $layer] {
            if {$track > $low && $track < $high} {
                incr kept_hits
                break
            }
        }
    }
}

# ===========================================================================
# Verdict
# ===========================================================================
puts [format "%-44s %6d" "trunk wire off [join $clock_layers /]" $off_layer]
puts [format "%-44s %6d" "unpadded instances" $unpadded]
puts [format "%-44s %6d" "signal wire on kept tracks" $kept_hits]
puts ""
puts [format "trunk nets %d (unrouted %d), off-layer wire %.2f um" [llength $trunk] $unrouted $off_length]
puts [format "cells with %d or more signal pins %d" $least_pins $checked]
puts [format "signal shapes on %s %d" [join $kept_layers /] $kept_shapes]
foreach name [lrange $unpadded_names 0 9] {
    puts "unpadded: $name"
}
if {$off_layer || $unpadded || $kept_hits || $unrouted} {
    exit 1
}
