# ============================================================================
# clock_nets.tcl : clock nets above the leaf buffers
# ============================================================================

# Masters of clock gates, which the walk passes through, and of hardened
# partitions, whose clock pins end the walk without ending the trunk.
set vgb_clock_gate_masters {ICG*}
set vgb_partition_masters  {vgb_part}

proc vgb_master_matches {master patterns} {
    foreach pattern $patterns {
        if {[string match $pattern [$master getName]]} {
            return 1
        }
    }
    return 0
}

# A leaf sink is a clock pin of a flop or latch, or any pin of a memory
# macro. Clock gates and partitions are not leaf sinks.
proc vgb_is_leaf_sink {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        return [expr {![vgb_master_matches $master $::vgb_partition_masters]}]
    }
    if {[vgb_master_matches $master $::vgb_clock_gate_masters]} {
        return 0
    }
    expr {[[$iterm getMTerm] getSigType] eq "CLOCK"}
}

# Every net of the clock network from a port that drives more than leaf
# sinks: a buffer, an inverter, a clock gate, a partition or a port. The walk
# passes through buffers, inverters and clock gates, so the trunk, the tap
# nets, the feeds of the gates and the trees behind them are all listed,
# down to the inputs of the leaf buffers.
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
        set above 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[vgb_is_leaf_sink $iterm]} continue
            set above 1
            if {[vgb_master_matches [[$iterm getInst] getMaster] $::vgb_partition_masters]} continue
            foreach out [[$iterm getInst] getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend nets [$out getNet]
                }
            }
        }
        foreach load [$net getBTerms] {
            if {[$load getIoType] eq "OUTPUT"} {
                set above 1
            }
        }
        if {$above} {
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
