# ============================================================================
# place.tcl : top placement, scan stitch and placed timing
# ============================================================================

source flow/common/libs.tcl
source flow/common/scan.tcl
source flow/common/padding.tcl
source flow/common/report.tcl
source flow/top/settings.tcl
source flow/top/stitch.tcl

set out $::env(VGB_OUT)
file mkdir $out/reports

top_read_views
read_db $out/3_pdn.odb
read_sdc $top_func_sdc
top_set_wire_rc
set_dont_use $vgb_dont_use_layout
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers

# The scan controls stay free while the layout is built, so that scan_en and
# test_mode get buffer trees and the SE pins are timed. The functional case
# analysis comes back for the reports.
unset_case_analysis [get_ports {scan_en test_mode}]

vgb_pad_cells

# ===========================================================================
# Regions at the spine's ends
# ===========================================================================
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set spine_low  [[$block getDieArea] yMin]
set spine_high [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] < [[$block getDieArea] yCenter]} {
        set spine_low [expr {max($spine_low, [$box yMax])}]
    } else {
        set spine_high [expr {min($spine_high, [$box yMin])}]
    }
}

proc hold_in_region {name x_low x_high patterns {y_low ""} {y_high ""}} {
    global block dbu spine_low spine_high
    if {$y_low eq ""} {
        set y_low  $spine_low
        set y_high $spine_high
    }
    set row    [lindex [$block getRows] 0]
    set origin [lindex [$row getOrigin] 1]
    set pitch  [[$row getSite] getHeight]
    set y_low  [expr {max($spine_low, $origin + $pitch * int(floor(($y_low - $origin) / $pitch)))}]
    set y_high [expr {min($spine_high, $origin + $pitch * int(ceil(($y_high - $origin) / $pitch)))}]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [expr {round($x_low)}] $y_low [expr {round($x_high)}] $y_high
    $region setRegionType INCLUSIVE
    foreach pattern $patterns {
        set found 0
        foreach inst [$block getInsts] {
            if {[string match $pattern [$inst getName]]} {
                $region addInst $inst
                incr found
                puts "$name: [$inst getName]"
            }
        }
        if {!$found} {
            error "$name: no instance matches $pattern"
        }
    }
}

# The divider and its clock gate stand at the west end, next to the csr
# logic and the south-west pins, so that csr_clk starts where it is used.
hold_in_region csr_clock_source [$core xMin] [expr {[$core xMin] + $top_csr_clock_reach * $dbu}] \
    $top_csr_clock_cells
set csr_low [expr {[$core xMin] + $top_csr_clock_reach * $dbu}]
set csr_high [expr {$csr_low + $top_csr_reach * $dbu}]
hold_in_region csr_logic $csr_low $csr_high $top_csr_cells

# Each stream port's ready or valid is gated by its own synchronizer flop
# and registered copy, which stand in a small box at the port's height. The
# box is no larger than the pair needs, so that the cells around it keep
# their place. The csr cells take the first part of the spine at the west
# end, so the west pair stands just east of them.
proc port_height {port} {
    [[ord::get_db_block] findBTerm $port] getBBox
}
set half [expr {$top_gating_height * $dbu / 2.0}]
set west_y [[port_height s_evt_tready] yCenter]
hold_in_region west_port_gating $csr_high [expr {$csr_high + $top_gating_width * $dbu}] \
    $top_west_gating_flops [expr {$west_y - $half}] [expr {$west_y + $half}]
set east_y [[port_height m_vox_tvalid] yCenter]
hold_in_region east_port_gating [expr {[$core xMax] - $top_gating_width * $dbu}] [$core xMax] \
    $top_east_gating_flops [expr {$east_y - $half}] [expr {$east_y + $half}]

# ===========================================================================
# Global placement and scan chains
# ===========================================================================
global_placement -timing_driven -density $top_place_density

top_scan_stitch $top_scan_chains

# ===========================================================================
# Electrical repair
# ===========================================================================
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $vgb_port_buffer

# Setup repair that rebuilds cones of logic tied m_vox_tready straight to
# gates, around its port buffer. Sign-off wants a buffer at every switching
# port, so the port buffers are kept as they are and the top's repairs
# rebuild no cones (-skip_remap). Timing-driven placement may already have
# buffered a port with a larger buffer, which buffer_ports then leaves in
# place (m_vox_tready, run R19), so every buffer on a port's net is kept.
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend port_buffers [$inst getName]
        }
    }
}
set_dont_touch [get_cells $port_buffers]
puts "port buffers kept: [llength $port_buffers]"
repair_tie_fanout -separation 1.0 [lindex $vgb_tie_low 0]/[lindex $vgb_tie_low 1]
repair_tie_fanout -separation 1.0 [lindex $vgb_tie_high 0]/[lindex $vgb_tie_high 1]
repair_design

# ===========================================================================
# Setup repair
# ===========================================================================
# The window unit's deep logic and the partitions' drain handshake miss by
# 40 to 120 ps after the first placement, so setup is repaired before
# legalization.
set_opt_config -area_per_period $top_area_per_period -effort $top_repair_effort -close_reachable 1
repair_timing -setup -skip_remap

# ===========================================================================
# Legalization
# ===========================================================================
vgb_pad_cells
detailed_placement
optimize_mirroring
check_placement -verbose

# ===========================================================================
# Placed timing, functional mode at SS
# ===========================================================================
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
vgb_report_timing $out/reports/place_timing.txt
vgb_report_area   $out/reports/place_area.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 \
    > $out/reports/place_paths.txt
report_checks -path_delay max -through [get_pins -of_objects [get_cells -filter "ref_name == vgb_part" *]] \
    -group_path_count 3 -digits 1 > $out/reports/place_partition_paths.txt
report_design_area

write_db  $out/4_place.odb
write_def $out/4_place.def
