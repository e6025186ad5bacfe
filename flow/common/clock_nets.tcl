# ============================================================================
# clock_nets.tcl : clock trunk nets above the leaf buffers
# ============================================================================

# A load is a sink when it is a clock pin of a flop or a clock gate, or any
# pin of a macro. Gated branches hang below the sinks of the register tree,
# so the walk stops at clock gates too.
proc vgb_is_clock_sink {iterm} {
    set master [[$iterm getInst] getMaster]
    expr {[$master isBlock] || [[$iterm getMTerm] getSigType] eq "CLOCK"}
}

# Nets of the clock network from a port that reach no sink: the trunk down
# to the inputs of the leaf buffers.
proc vgb_trunk_nets {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no net on port $port"
    }
    set trunk {}
    set nets [list [$bterm getNet]]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set leaf 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[vgb_is_clock_sink $iterm]} {
                set leaf 1
                continue
            }
            foreach out [[$iterm getInst] getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend nets [$out getNet]
                }
            }
        }
        if {!$leaf} {
            lappend trunk $net
        }
    }
    return $trunk
}

# Trunk nets with wire off the given layers farther than reach (database
# units) from any pin of the net, as the manufacturability report counts them.
proc vgb_trunk_off_layer {port layers reach} {
    set found {}
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net [vgb_trunk_nets $port] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set areas {}
        foreach iterm [$net getITerms] {
            set transform [[$iterm getInst] getTransform]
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
        $iterator begin $wire
        set off 0
        while {!$off && [$iterator next $shape]} {
            if {[$shape isVia] || [[$shape getTechLayer] getName] in $layers} continue
            set inside 0
            foreach area $areas {
                lassign $area a0 b0 a1 b1
                if {[$shape xMin] >= $a0 && [$shape yMin] >= $b0 && [$shape xMax] <= $a1 && [$shape yMax] <= $b1} {
                    set inside 1
                    break
                }
            }
            set off [expr {!$inside}]
        }
        if {$off} {
            lappend found $net
        }
    }
    return $found
}
