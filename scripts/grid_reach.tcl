# ============================================================================
# grid_reach.tcl : distance from free rows to the grid's stacks
# ============================================================================
# Reads VGB_CHECK_DB unless a design is loaded already. Every point of a row
# that can hold a cell, sampled each micron, must lie within VGB_REACH_UM
# of a stack to M8 of each supply net, counted along the rail and the M5
# piece that feed it. Prints the worst point of each region and exits 1 on
# any miss.

if {[ord::get_db_block] eq "NULL"} {
    read_db $::env(VGB_CHECK_DB)
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set reach 7.0
if {[info exists ::env(VGB_REACH_UM)]} {
    set reach $::env(VGB_REACH_UM)
}
set halo_x 0.864
set halo_y 0.540
set step   1.0

# ---------------------------------------------------------------------------
# M5 pieces of each net and their stacks
# ---------------------------------------------------------------------------
# A row reaches the grid along its rail to an M5 piece of the same net that
# crosses it, then along that piece to the V5 cut of a stack. Stacks on the
# partitions' own supply pins feed nothing outside them, so only the top's
# M5 pieces count.
proc net_pieces {net} {
    global dbu
    set pieces {}
    set cuts {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set box [$sbox getBox]
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via ne "NULL" && [$via getName] eq "VIA56"} {
                    lappend cuts [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                                       [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
                }
            } elseif {[[$sbox getTechLayer] getName] eq "M5"} {
                lappend pieces [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                                     [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
            }
        }
    }

    # {x y_low y_high {cut y ...}} for each piece with a stack, sorted by x
    set fed {}
    foreach piece $pieces {
        lassign $piece x0 y0 x1 y1
        set ys {}
        foreach cut $cuts {
            lassign $cut cx cy
            if {$cx >= $x0 && $cx <= $x1 && $cy >= $y0 && $cy <= $y1} {
                lappend ys $cy
            }
        }
        if {[llength $ys] > 0} {
            lappend fed [list [expr {($x0 + $x1) / 2}] $y0 $y1 $ys]
        }
    }
    return [lsort -real -index 0 $fed]
}

foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts "FAIL grid reach: no net $name"
        exit 1
    }
    set pieces($name) [net_pieces $net]
    set piece_x($name) {}
    foreach piece $pieces($name) {
        lappend piece_x($name) [lindex $piece 0]
    }
    if {[llength $pieces($name)] == 0} {
        puts "FAIL grid reach: no M5 piece of $name with a stack"
        exit 1
    }
}

# Distance from (x, y) to a stack through the pieces that meet the row
# (bottom to top) between low and high, the free stretch that holds x.
proc reach_of {name x y bottom top low high} {
    global pieces piece_x
    set list $pieces($name)
    set count [llength $list]
    set start [lsearch -sorted -real -bisect $piece_x($name) $x]
    set best {}
    foreach direction {-1 1} {
        set i [expr {$direction < 0 ? $start : $start + 1}]
        while {$i >= 0 && $i < $count} {
            lassign [lindex $list $i] px y0 y1 ys
            set dx [expr {abs($px - $x)}]
            if {$best ne "" && $dx >= $best} break
            if {$px < $low || $px > $high} break
            if {$y0 <= $top && $y1 >= $bottom} {
                foreach cy $ys {
                    set d [expr {$dx + abs($cy - $y)}]
                    if {$best eq "" || $d < $best} {
                        set best $d
                    }
                }
            }
            incr i $direction
        }
    }
    return $best
}

# ---------------------------------------------------------------------------
# Blocked areas and regions
# ---------------------------------------------------------------------------
set blocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    lappend blocks [list [expr {[$box xMin] / double($dbu) - $halo_x}] [expr {[$box yMin] / double($dbu) - $halo_y}] \
                         [expr {[$box xMax] / double($dbu) + $halo_x}] [expr {[$box yMax] / double($dbu) + $halo_y}]]
}
set die [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Regions by position against the partitions' outer edges.
set block_x0 $die_width
set block_y0 $die_height
set block_x1 0
set block_y1 0
foreach box $blocks {
    lassign $box x0 y0 x1 y1
    set block_x0 [expr {min($block_x0, $x0)}]
    set block_y0 [expr {min($block_y0, $y0)}]
    set block_x1 [expr {max($block_x1, $x1)}]
    set block_y1 [expr {max($block_y1, $y1)}]
}
proc region {x y} {
    global block_x0 block_y0 block_x1 block_y1 die_height
    if {$y < $block_y0} { return south }
    if {$y > $block_y1} { return north }
    if {$x < $block_x0} { return west }
    if {$x > $block_x1} { return east }
    if {abs($y - $die_height / 2) < 15} { return spine }
    return channel
}

# ---------------------------------------------------------------------------
# Sample the rows
# ---------------------------------------------------------------------------
proc free_stretches {y x0 x1} {
    global blocks
    set stretches [list [list $x0 $x1]]
    foreach box $blocks {
        lassign $box bx0 by0 bx1 by1
        if {$y <= $by0 || $y >= $by1} continue
        set next {}
        foreach stretch $stretches {
            lassign $stretch s0 s1
            if {$bx1 <= $s0 || $bx0 >= $s1} {
                lappend next $stretch
                continue
            }
            if {$bx0 > $s0} { lappend next [list $s0 $bx0] }
            if {$bx1 < $s1} { lappend next [list $bx1 $s1] }
        }
        set stretches $next
    }
    return $stretches
}

set samples 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set bottom [expr {[$box yMin] / double($dbu)}]
    set top    [expr {[$box yMax] / double($dbu)}]
    set y      [expr {($bottom + $top) / 2}]
    foreach stretch [free_stretches $y [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]] {
        lassign $stretch low high
        for {set x [expr {$low + $step / 2}]} {$x < $high} {set x [expr {$x + $step}]} {
            incr samples
            set where [region $x $y]
            foreach name {VDD VSS} {
                set d [reach_of $name $x $y $bottom $top $low $high]
                if {$d eq ""} {
                    set d 1e9
                }
                if {![info exists worst($where,$name)] || $d > [lindex $worst($where,$name) 0]} {
                    set worst($where,$name) [list $d $x $y]
                }
            }
        }
    }
}
if {$samples == 0} {
    puts "FAIL grid reach: no free row point sampled"
    exit 1
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
puts [format "grid reach: %d row points, fed M5 pieces VDD %d VSS %d, limit %.1f um" \
          $samples [llength $pieces(VDD)] [llength $pieces(VSS)] $reach]
puts [format "%-8s %-4s %9s  %s" region net worst "at (um)"]
set misses 0
foreach where {south north west east channel spine} {
    foreach name {VDD VSS} {
        if {![info exists worst($where,$name)]} {
            puts [format "%-8s %-4s %9s" $where $name "no rows"]
            continue
        }
        lassign $worst($where,$name) d x y
        set mark ""
        if {$d > $reach} {
            set mark "  MISS"
            incr misses
        }
        puts [format "%-8s %-4s %9.2f  (%.2f, %.2f)%s" $where $name $d $x $y $mark]
    }
}
if {$misses > 0} {
    puts "FAIL grid reach: $misses region and net pairs beyond $reach um"
    exit 1
}
puts "PASS grid reach"
