# ============================================================================
# settings.tcl : partition floorplan and layout settings
# ============================================================================

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
set part_top          vgb_part
set part_func_sdc     constraints/vgb_part.func.sdc
set part_shift_sdc    constraints/vgb_part.shift.sdc
set part_scan_chains  4

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# Starting utilization counts cells with their padding, taps and macros.
set part_utilization  0.60
set part_util_range   {0.50 0.72}
set part_core_margin  2.16
set part_halo         1.08
set part_channel      16.2
set part_tap_distance 25

# Macro rows: the north row holds banks 0 to 3, the row below banks 4 to 7.
# In each pair the half-0 macro is mirrored (MY) and the half-1 macro is not,
# so that both face their pins (west edge, M4) into the channel between them.
set part_macro_orients {MY R0}

# Pins: all on the south edge, on vertical M5, events west, drain east, the
# rest between with the clock near the middle of the edge.
set part_pin_layer     M5
set part_pin_groups {
    west   {ev_valid* ev_close ev_tag* ev_x* ev_y* ev_fx* ev_fy* ev_tb* ev_ft* ev_pol* ev_cm* ev_ready}
    middle {st_drop* st_idle cfg_spill core_rst_n test_mode scan_en core_clk scan_in* scan_out*}
    east   {dr_ready dr_valid dr_last dr_end dr_tag* dr_tile_x* dr_tile_y* dr_data*}
}
set part_pin_spans {west {0.02 0.44} middle {0.44 0.56} east {0.56 0.98}}

# Least distance between pins, eight M5 tracks, so that the top can reach each.
set part_pin_spacing   0.384

# ---------------------------------------------------------------------------
# Routing and power
# ---------------------------------------------------------------------------
set part_signal_layers M2-M5
set part_clock_layers  M4-M5
set part_top_layer     M5
set part_strap_pitch   5.4

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
set part_place_density 0.70
