# ============================================================================
# settings.tcl : top floorplan and layout settings
# ============================================================================

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
set top_name         vgb_top
set top_func_sdc     constraints/vgb_top.func.sdc
set top_shift_sdc    constraints/vgb_top.shift.sdc
set top_shift_ports  constraints/vgb_top.shift_ports.sdc
set top_scan_chains  4

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# Partitions stand on a 0.432 um step in x (eight sites, nine M5 pitches), so
# that their pins meet the top's M5 tracks. The spine's top edge and the die
# are whole rows. The channel is the least gap, widened to the step.
set top_x_step       0.432
set top_row_step     0.270
set top_core_inset_x 0.432
set top_core_inset_y 0.270
set top_margin_x     2.160
set top_margin_y     2.160
set top_channel      8.208
set top_spine        24.300
set top_halo_x       0.864
set top_halo_y       0.540
set top_tap_distance 25
set top_row_min      2.0

# The north row holds the partitions whose index has this parity.
set top_north_parity 0

# One M6 and M7 track in four, index 3 mod 4 from the die origin, is kept
# for chip nets.
set top_kept_step    4
set top_kept_phase   3

# The south pins start here, on the M7 tracks of this index mod 4.
set top_south_start  0.900
set top_south_phase  1

# ---------------------------------------------------------------------------
# Routing and power
# ---------------------------------------------------------------------------
set top_signal_layers M2-M7
set top_clock_layers  M6-M7
set top_m5_pitch      2.160
set top_strap_width   1.600
set top_strap_pitch   10.800
# M8 carries no signals, so its straps stand at half the M9 pitch: VDD and
# VSS alternate every 2.7 um with the 1.1 um that wide straps need between
# them. A partition draws its current at the middle and at the ends of each
# M5 supply pin; at this pitch and offset every such point of either row has
# stacks of both nets within 2 um along the pin (static IR drop, run R18).
# The full straps end 1 um short of the margin straps at both die edges.
set top_m8_pitch      5.400
set top_strap_offset  3.510
# Stacks a crossing of an M8 strap with a partition's M5 supply pin: every
# other free M6 track under the strap, which is ten on a 1.6 um strap. The
# top's own M5 straps carry little current and get two a crossing, which at
# the M8 pitch above is as many as the four of the earlier grid at twice
# the pitch, so that M6 and M7 keep their tracks for the top's signals and
# clock.
set top_stacks        10
set top_own_stacks    2
# half-width of the band along the spine's middle kept free of stacks (um)
set top_trunk_band    1.100

# Each margin row strip gets a VDD and a VSS strap of its own on M8. Below
# half a micron the pair may stand close together, while a full strap needs
# 1 um of clearance.
set top_edge_strap_width 0.480
set top_edge_strap_gap   0.200

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
set top_place_density 0.70

# Flops that gate s_evt_tready and m_vox_tvalid, and the size of their
# place beside each port.
set top_west_gating_flops {u_clk_rst.u_core_rst_sync.q* u_clk_rst.core_rst_q_n*}
set top_east_gating_flops {u_clk_rst.u_vox_rst_sync.q* u_clk_rst.vox_rst_q_n*}
set top_gating_width      5.0
set top_gating_height     2.16

# The csr_clk divider and gate, and the width of their place at the spine's
# west end.
set top_csr_clock_cells {u_clk_rst.csr_phase* u_clk_rst.u_csr_gate.*}
set top_csr_clock_reach 12.0

# The AXI4-Lite slave, and the width of its place east of the csr_clk
# source. Left free, the placer spread it 100 um into the spine, 250 um of
# wire from the south-west pins.
set top_csr_cells {u_csr.*}
set top_csr_reach 40.0

# The spine has room to spare, so setup repair may trade more area for time,
# and closes every end within reach at high effort.
set top_area_per_period 30
set top_repair_effort   high

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# The partitions' clock pins are balanced against their internal latency
# from the Liberty views, so the tree's own skew bound leaves room for the
# spread inside them and for routing.
set top_tree_skew    40
set top_root_buffer  BUFx16f_ASAP7_75t_L
set top_tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set top_setup_margin 10
set top_hold_margin  10
# hold margin of the repair on the routed top (route.tcl)
set top_routed_hold_margin 12

# Trunk from the core_clk pin to one tap a column, on M6 and M7 at twice the
# spacing. The registers of each column and the csr_clk gate hang on feeds
# beside the taps, which are delayed in steps of one small buffer until
# their registers meet the partitions' own. The trunk keeps the least width
# because M6 and M7 allow no width between 0.032 and 0.16 um, and the router
# draws wider wires of a rule at the least width without the rule's spacing.
set top_trunk_buffer       BUFx16f_ASAP7_75t_L
set top_tap_buffer         BUFx16f_ASAP7_75t_L
set top_local_buffer       BUFx12f_ASAP7_75t_L
set top_trunk_delay_buffer BUFx4_ASAP7_75t_L
set top_trunk_balance_step 12
set top_trunk_ndr          trunk_2s
set top_trunk_spacing      {M6:M7 *2}

# The output skid buffer's registers take m_vox_tready, the tightest input
# of the top, and send m_vox_ with margin to spare, so they hang on a feed of
# their own that the balance aims this much later.
set top_late_clock_cells {u_pack.u_out_skid.*}
set top_late_clock_skew  12

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
# Cells and register files from the common lists, and the partition's
# placed abstract at the SS corner.
proc top_read_views {} {
    vgb_read_lefs
    read_lef $::env(VGB_PART_LEF)
    vgb_read_liberty SS
    read_liberty $::env(VGB_PART_LIB)
}

# Slow and fast corners in one session, each with the partition's own view,
# for repair once the clock tree stands.
proc top_read_corners {corners} {
    vgb_read_corners $corners
    vgb_read_lefs
    read_lef $::env(VGB_PART_LEF)
    foreach corner $corners {
        set view [dict get {SS VGB_PART_LIB FF VGB_PART_LIB_FF} $corner]
        read_liberty -corner $corner $::env($view)
    }
}

# The functional constraints with the test inputs free, and the shift mode's
# earlier reference of the AXI4-Lite inputs added, so that repair covers both
# modes.
proc top_flow_sdc {target} {
    global top_func_sdc top_shift_ports
    vgb_flow_sdc $top_func_sdc $target
    set input  [open $top_shift_ports]
    set output [open $target a]
    puts $output [read $input]
    close $input
    close $output
    return $target
}

# Clock trunks at the top run on M6 and M7, and M8 and M9 get the values of
# the extraction rules, which the platform leaves out.
proc top_set_wire_rc {} {
    vgb_set_wire_rc
    set_wire_rc -clock -layer M6
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}
