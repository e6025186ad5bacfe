# ============================================================================
# dfm_clock_net_lowered.tcl : routed level with one clock net moved down
# ============================================================================
# The net driven by VGB_BAD_DRIVER, or else the first net into a clock gate
# with a far load, loses its wire and gets a path on VGB_BAD_LAYER from its
# driver's pin to that load's pin. The manufacturability report must count
# it as clock wire off its layers and fail.

read_db $::env(VGB_CHECK_DB)
set block [ord::get_db_block]

# driver, net and load
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [list $iterm [$iterm getNet]]
        }
    }
    return {}
}

proc far_load {net from reach} {
    set start [$from getBBox]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set end [$iterm getBBox]
        if {abs([$end xCenter] - [$start xCenter]) + abs([$end yCenter] - [$start yCenter]) > $reach} {
            return $iterm
        }
    }
    return ""
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The net into a clock gate, or the one that VGB_BAD_DRIVER drives, and a
# load of it farther than 2 um from the driver, so that the new wire leaves
# the pins' access reach.
set reach [expr {2 * [$block getDbUnitsPerMicron]}]
set nets {}
if {[info exists ::env(VGB_BAD_DRIVER)]} {
    set inst [$block findInst $::env(VGB_BAD_DRIVER)]
    if {$inst ne "NULL"} {
        lappend nets [lindex [output_net $inst] 1]
    }
} else {
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend nets [[$inst findITerm CLK] getNet]
        }
    }
}
set driver ""
foreach net $nets {
    if {$net eq "" || $net eq "NULL"} continue
    set from [net_driver $net]
    if {$from eq ""} continue
    set to [far_load $net $from $reach]
    if {$to ne ""} {
        set driver [$from getInst]
        break
    }
}
if {$driver eq ""} {
    error "no clock net with a load farther than 2 um from its driver"
}

# new wire
set layer [[ord::get_db_tech] findLayer $::env(VGB_BAD_LAYER)]
set start [$from getBBox]
set end   [$to getBBox]
odb::dbWire_destroy [$net getWire]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath $layer ROUTED
$encoder addPoint [$start xCenter] [$start yCenter]
$encoder addPoint [$end xCenter] [$start yCenter]
$encoder addPoint [$end xCenter] [$end yCenter]
$encoder end
puts "moved [$net getName] from [$driver getName] to [[$to getInst] getName] onto [$layer getName]"

source scripts/dfm_report.tcl
