# ============================================================================
# trunk.tcl : core_clk trunk on M6 and M7, one tap a column
# ============================================================================

# ---------------------------------------------------------------------------
# Trunk cells
# ---------------------------------------------------------------------------
# A buffer at a point in microns, put in front of the given load pins, which
# move to its own net. The net takes the instance's name with _out, since a
# netlist can't give a cell and a wire one name.
proc trunk_buffer {name master x y loads} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set input [[lindex $loads 0] getNet]
    set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net   [odb::dbNet_create $block [trunk_net $name]]
    $net setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend ::trunk_cells $name
    return [$inst findITerm A]
}

proc trunk_net {name} {
    return ${name}_out
}

proc trunk_pin_point {iterm} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$iterm getBBox]
    list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]
}

# A further buffer in front of a trunk cell, beside it, for delay.
proc trunk_delay {name cell} {
    set block [ord::get_db_block]
    set inst  [$block findInst $cell]
    set dbu   [$block getDbUnitsPerMicron]
    lassign [$inst getLocation] x y
    trunk_buffer $name $::top_trunk_delay_buffer [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}] [list [$inst findITerm A]]
}

# ---------------------------------------------------------------------------
# Clock arrival
# ---------------------------------------------------------------------------
# Midpoint of early and late rising arrival at a pin, in ps.
proc trunk_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return {}
    }
    expr {($early + $late) / 2.0}
}

# Mean arrival over about twenty pins spread through a list.
proc trunk_mean_arrival {pins corner} {
    set step [expr {max(1, [llength $pins] / 20)}]
    set values {}
    for {set i 0} {$i < [llength $pins]} {incr i $step} {
        set value [trunk_arrival [lindex $pins $i] $corner]
        if {$value ne ""} {
            lappend values $value
        }
    }
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# Midpoint of the view's shortest and longest tree path from core_clk, over
# the pin slews of the view's third to fifth index.
proc trunk_view_latency {file} {
    set input [open $file]
    set text [read $input]
    close $input
    set start [string first {pin("core_clk")} $text]
    set paths {}
    foreach kind {min max} {
        set at [string first "timing_type : ${kind}_clock_tree_path" $text $start]
        regexp -start $at {values\("([^"]+)"\)} $text -> row
        lappend paths {*}[lrange [split $row ,] 2 4]
    }
    expr {([tcl::mathfunc::min {*}$paths] + [tcl::mathfunc::max {*}$paths]) / 2.0}
}

# ===========================================================================
# Build
# ===========================================================================
# The partitions' clock pins hang straight on the taps, so that the tree
# builder never moves them onto a tree of their own far from the column.
proc trunk_build {} {
    global top_trunk_buffer top_tap_buffer top_local_buffer top_late_clock_cells
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set dbu   [$block getDbUnitsPerMicron]
    set ::trunk_cells {}

    set port [$block findBTerm core_clk]
    set clock_net [$port getNet]
    set port_box [$port getBBox]
    set port_x [expr {[$port_box xCenter] / double($dbu)}]

    # taps from the partitions' clock pins
    set columns {}
    set gates {}
    set sinks {}
    set ys {}
    foreach iterm [$clock_net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} {
            lassign [trunk_pin_point $iterm] x y
            dict lappend columns [format %.3f $x] $iterm
            lappend ys $y
        } elseif {[string match ICG* [$master getName]]} {
            lappend gates $iterm
        } else {
            lappend sinks $iterm
        }
    }
    set tap_x [lsort -real [dict keys $columns]]
    set spine_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]

    # each register to the nearest tap, the late ones apart
    set column_sinks {}
    set late_sinks {}
    foreach iterm $sinks {
        lassign [trunk_pin_point $iterm] x y
        set best 0
        for {set c 1} {$c < [llength $tap_x]} {incr c} {
            if {abs($x - [lindex $tap_x $c]) < abs($x - [lindex $tap_x $best])} {
                set best $c
            }
        }
        set late 0
        foreach pattern $top_late_clock_cells {
            if {[string match $pattern [[$iterm getInst] getName]]} {
                set late 1
            }
        }
        if {$late} {
            dict lappend late_sinks $best $iterm
        } else {
            dict lappend column_sinks $best $iterm
        }
    }

    # local feeds, one a column
    set ::trunk_groups {}
    set tap_loads {}
    for {set c 0} {$c < [llength $tap_x]} {incr c} {
        set x [lindex $tap_x $c]
        set loads [dict get $columns $x]
        lappend loads [trunk_buffer clk_local_$c $top_local_buffer $x [expr {$spine_y + 1.0}] \
            [dict get $column_sinks $c]]
        dict set ::trunk_groups clk_local_$c \
            [get_pins -of_objects [get_nets [trunk_net clk_local_$c]] -filter "direction == input"]
        if {[dict exists $late_sinks $c]} {
            lappend loads [trunk_buffer clk_late_$c $top_local_buffer $x [expr {$spine_y + 2.0}] \
                [dict get $late_sinks $c]]
            dict set ::trunk_groups clk_late_$c \
                [get_pins -of_objects [get_nets [trunk_net clk_late_$c]] -filter "direction == input"]
        }
        lappend tap_loads $loads
    }

    # taps, the balanced split and the centre
    set split_loads {}
    for {set c 0} {$c < [llength $tap_x]} {incr c} {
        lappend split_loads [trunk_buffer clk_tap_$c $top_tap_buffer [lindex $tap_x $c] $spine_y [lindex $tap_loads $c]]
    }

    # The csr_clk tree below the gate reaches the south edge and is about
    # twice as deep as a column's, so the gate's feed leaves the trunk one
    # stage before the taps, beside tap 0.
    if {[llength $gates]} {
        set feed [trunk_buffer clk_gate_feed $top_local_buffer [lindex $tap_x 0] [expr {$spine_y - 1.0}] $gates]
        lset split_loads 0 [list [lindex $split_loads 0] $feed]
        dict set ::trunk_groups clk_gate_feed [all_registers -clock_pins -rise_clock csr_clk -edge_triggered]
    }
    set west_x   [expr {([lindex $tap_x 0] + [lindex $tap_x 1]) / 2.0}]
    set east_x   [expr {([lindex $tap_x 2] + [lindex $tap_x 3]) / 2.0}]
    set centre_x [expr {($west_x + $east_x) / 2.0}]
    set centre_loads [list \
        [trunk_buffer clk_split_west $top_trunk_buffer $west_x $spine_y [concat {*}[lrange $split_loads 0 1]]] \
        [trunk_buffer clk_split_east $top_trunk_buffer $east_x $spine_y [lrange $split_loads 2 3]]]
    set pin [trunk_buffer clk_centre $top_trunk_buffer $centre_x $spine_y $centre_loads]

    # spine from its west end, and the rise from the pin
    set west_end [expr {[$core xMin] / double($dbu) + 1.0}]
    set pin [trunk_buffer clk_spine_mid $top_trunk_buffer [expr {($west_end + $centre_x) / 2.0}] $spine_y [list $pin]]
    set pin [trunk_buffer clk_spine_west $top_trunk_buffer $west_end $spine_y [list $pin]]
    trunk_buffer clk_rise $top_trunk_buffer $port_x [expr {[$core yMin] / double($dbu)}] [list $pin]

    puts "trunk: [llength $::trunk_cells] cells, taps at x [join $tap_x {, }], spine at y [format %.3f $spine_y]"
}

# ===========================================================================
# Balance
# ===========================================================================
# Each group of top registers is brought to the mean arrival of the
# partitions' registers, that is the pin arrival plus the view's latency, by
# buffers in front of its feed. The late groups aim that much later. A group
# that is late stays as it is.
proc trunk_balance {view corner} {
    global top_trunk_balance_step top_late_clock_skew
    set latency [trunk_view_latency $view]
    set part_pins [get_pins -of_objects [get_cells -filter "ref_name == vgb_part" *] -filter "name == core_clk"]
    set target [expr {[trunk_mean_arrival $part_pins $corner] + $latency}]
    puts [format "trunk: partition registers at %.1f ps (view %.1f ps)" $target $latency]

    set added 0
    for {set round 0} {$round < 8} {incr round} {
        set moved 0
        dict for {feed pins} $::trunk_groups {
            set gap [expr {$target - [trunk_mean_arrival $pins $corner]}]
            if {[string match clk_late_* $feed]} {
                set gap [expr {$gap + $top_late_clock_skew}]
            }
            puts [format "trunk: round %d, %s %.1f ps early" $round $feed $gap]
            if {$gap > $top_trunk_balance_step} {
                trunk_delay clk_delay_$added $feed
                incr added
                set moved 1
            }
        }
        if {!$moved} break
        estimate_parasitics -placement
    }
    puts "trunk: $added delay cells"
}

# ===========================================================================
# Tree roots and rules
# ===========================================================================
# The feeds' own nets are the roots of the local trees and stay free for the
# tree builder, and so does the net behind the gate.
proc trunk_tree_nets {} {
    set nets {}
    dict for {feed pins} $::trunk_groups {
        if {$feed eq "clk_gate_feed"} {
            foreach gate [get_pins -of_objects [get_nets [trunk_net $feed]] -filter "direction == input"] {
                set output [get_pins -of_objects [get_cells -of_objects $gate] -filter "direction == output"]
                lappend nets [get_full_name [get_nets -of_objects $output]]
            }
        } else {
            lappend nets [trunk_net $feed]
        }
    }
    return $nets
}

proc trunk_rules {} {
    global top_trunk_ndr top_trunk_spacing
    create_ndr -name $top_trunk_ndr -spacing $top_trunk_spacing
    foreach name $::trunk_cells {
        if {![string match clk_local_* $name] && ![string match clk_late_* $name]} {
            assign_ndr -ndr $top_trunk_ndr -net [trunk_net $name]
        }
    }
}

proc trunk_keep {} {
    foreach name $::trunk_cells {
        set_dont_touch [get_cells $name]
        if {![string match clk_local_* $name] && ![string match clk_late_* $name]} {
            set_dont_touch [get_nets [trunk_net $name]]
        }
    }
}
