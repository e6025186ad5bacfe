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
# Port gating
# ===========================================================================
# One synchronizer flop and its registered copy gate both s_evt_tready at the
# west end and m_vox_tvalid at the east end. They are held in a region where
# the distance to each port matches its budget after clock to output.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
# Each budget is the period less setup uncertainty, the port's output delay
# and a flop's clock to output, in ps.
set west_budget [expr {714 - 25 - 290 - 50}]
set east_budget [expr {714 - 25 - 360 - 50}]
set gating_x [expr {[$die xMin] + [$die dx] * $west_budget / double($west_budget + $east_budget)}]
set spine_low  [$die yMin]
set spine_high [$die yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] < [$die yCenter]} {
        set spine_low [expr {max($spine_low, [$box yMax])}]
    } else {
        set spine_high [expr {min($spine_high, [$box yMin])}]
    }
}

proc hold_in_region {name x_low x_high patterns} {
    global block dbu spine_low spine_high
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [expr {round($x_low)}] $spine_low [expr {round($x_high)}] $spine_high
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

hold_in_region port_gating [expr {$gating_x - $top_gating_reach * $dbu}] \
    [expr {$gating_x + $top_gating_reach * $dbu}] $top_gating_flops

# ===========================================================================
# csr_clk source
# ===========================================================================
# The divider and its clock gate stand at the spine's west end, next to the
# csr logic and the south-west pins, so that csr_clk starts where it is used.
set core [$block getCoreArea]
hold_in_region csr_clock_source [$core xMin] [expr {[$core xMin] + $top_csr_clock_reach * $dbu}] \
    $top_csr_clock_cells
set csr_low [expr {[$core xMin] + $top_csr_clock_reach * $dbu}]
hold_in_region csr_logic $csr_low [expr {$csr_low + $top_csr_reach * $dbu}] $top_csr_cells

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
