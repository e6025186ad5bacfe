// ============================================================================
// vgb_part.sv : voxel-grid partition of one 80-column stripe
// ============================================================================

// The setting comes from a define rather than from the top, because the
// partition is replaced by its netlist, which has no parameter, in the
// gate-level runs of the top.
`ifndef VGB_LANES
`define VGB_LANES 2
`endif

module vgb_part #(
    parameter int LANES = `VGB_LANES
) (
    input  logic                  core_clk,
    input  logic                  core_rst_n,

    // events
    input  logic [1:0]            ev_valid,
    input  logic                  ev_close,
    input  logic [1:0]            ev_tag,
    input  logic [1:0][6:0]       ev_x,
    input  logic [1:0][8:0]       ev_y,
    input  logic [1:0][3:0]       ev_fx,
    input  logic [1:0][3:0]       ev_fy,
    input  logic [1:0][1:0]       ev_tb,
    input  logic [1:0][3:0]       ev_ft,
    input  logic [1:0]            ev_pol,
    input  logic [1:0][1:0]       ev_cm,
    output logic                  ev_ready,

    // drain
    output logic                  dr_valid,
    input  logic                  dr_ready,
    output logic [127:0]          dr_data,
    output logic [2:0]            dr_tile_x,
    output logic [4:0]            dr_tile_y,
    output logic [1:0]            dr_tag,
    output logic                  dr_last,
    output logic                  dr_end,

    // status and configuration
    output logic [1:0]            st_drop,
    output logic                  st_idle,
    input  logic                  cfg_spill,

    // scan
    // Chains are stitched after synthesis, so the shift inputs have no load
    // in the RTL.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic                  scan_en,
    input  logic                  test_mode,
    input  logic [3:0]            scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [3:0]            scan_out
);

    localparam int BANKS = 4 * LANES;
    localparam int SELECT_BITS = LANES == 1 ? 2 : 1;

    // Banks are formed from whole bits of the cell position, and the 16
    // macros are shared evenly among them, so only 1, 2 and 4 lanes exist.
    if (LANES != 1 && LANES != 2 && LANES != 4) begin : g_lanes_check
        $error("vgb_part: LANES = %0d is not supported, use 1, 2 or 4", LANES);
    end

    // ========================================================================
    // Reset
    // ========================================================================

    // The bulk of the partition resets from a registered copy of core_rst_n,
    // one cycle later, because the pin arrives late in the cycle and fans out
    // to every register. The port handshake flops take the pin itself.
    logic reset_n;

    always_ff @(posedge core_clk) begin
        reset_n <= core_rst_n;
    end

    // ========================================================================
    // P0 input registers and init sweep
    // ========================================================================

    logic            held_valid;
    logic            held_accept;
    logic [1:0]      held_lane_valid;
    logic            held_close;
    logic [1:0]      held_tag;
    logic [1:0][6:0] held_x;
    logic [1:0][8:0] held_y;
    logic [1:0][3:0] held_fx;
    logic [1:0][3:0] held_fy;
    logic [1:0][1:0] held_tb;
    logic [1:0][3:0] held_ft;
    logic [1:0]      held_pol;
    logic [1:0][1:0] held_cm;
    logic            init_active;
    logic [6:0]      init_address;
    logic            input_busy;

    vgb_part_input u_input (
        .clk             (core_clk),
        .port_rst_n      (core_rst_n),
        .rst_n           (reset_n),
        .ev_valid        (ev_valid),
        .ev_close        (ev_close),
        .ev_tag          (ev_tag),
        .ev_x            (ev_x),
        .ev_y            (ev_y),
        .ev_fx           (ev_fx),
        .ev_fy           (ev_fy),
        .ev_tb           (ev_tb),
        .ev_ft           (ev_ft),
        .ev_pol          (ev_pol),
        .ev_cm           (ev_cm),
        .ev_ready        (ev_ready),
        .held_valid      (held_valid),
        .held_accept     (held_accept),
        .held_lane_valid (held_lane_valid),
        .held_close      (held_close),
        .held_tag        (held_tag),
        .held_x          (held_x),
        .held_y          (held_y),
        .held_fx         (held_fx),
        .held_fy         (held_fy),
        .held_tb         (held_tb),
        .held_ft         (held_ft),
        .held_pol        (held_pol),
        .held_cm         (held_cm),
        .init_active     (init_active),
        .init_address    (init_address),
        .skid_busy       (input_busy)
    );

    // ========================================================================
    // P1 footprint expansion
    // ========================================================================

    logic                      p1_valid;
    logic                      p1_load;
    logic [1:0]                p1_lane_valid;
    logic                      p1_close;
    logic [1:0]                p1_tag;
    logic                      p2_advance;

    logic [1:0][1:0][2:0]      next_tile_x;
    logic [1:0][1:0][4:0]      next_tile_y;
    logic [1:0][3:0]           cell_enable;
    logic [1:0][1:0][2:0]      tile_x;
    logic [1:0][1:0][4:0]      tile_y;
    logic [1:0][1:0][3:0]      column;
    logic [1:0][1:0][3:0]      row;
    logic [1:0][3:0][BANKS-1:0] cell_bank;
    logic [1:0][1:0][1:0][3:0] column_weight;
    logic [1:0][3:0]           fraction_y;
    logic [1:0][1:0]           first_bin;
    logic [1:0]                positive;

    assign p1_load     = !p1_valid || p2_advance;
    assign held_accept = p1_load;

    always_ff @(posedge core_clk) begin
        if (!reset_n) begin
            p1_valid      <= 1'b0;
            p1_lane_valid <= '0;
            p1_close      <= 1'b0;
        end else if (p1_load) begin
            p1_valid      <= held_valid;
            p1_lane_valid <= held_valid ? held_lane_valid : 2'b00;
            p1_close      <= held_valid && held_close;
        end
    end

    always_ff @(posedge core_clk) begin
        if (p1_load) begin
            p1_tag <= held_tag;
        end
    end

    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
        vgb_part_footprint #(
            .LANES (LANES)
        ) u_footprint (
            .clk           (core_clk),
            .load          (p1_load),
            .x             (held_x[lane]),
            .y             (held_y[lane]),
            .fx            (held_fx[lane]),
            .fy            (held_fy[lane]),
            .tb            (held_tb[lane]),
            .ft            (held_ft[lane]),
            .pol           (held_pol[lane]),
            .cm            (held_cm[lane]),
            .next_tile_x   (next_tile_x[lane]),
            .next_tile_y   (next_tile_y[lane]),
            .cell_enable   (cell_enable[lane]),
            .tile_x        (tile_x[lane]),
            .tile_y        (tile_y[lane]),
            .column        (column[lane]),
            .row           (row[lane]),
            .cell_bank     (cell_bank[lane]),
            .column_weight (column_weight[lane]),
            .fraction_y    (fraction_y[lane]),
            .first_bin     (first_bin[lane]),
            .positive      (positive[lane])
        );
    end

    // ========================================================================
    // P2 slot lookup and allocation
    // ========================================================================

    logic                 p3_ready;
    logic                 close_room;
    logic [1:0]           lane_keep;
    logic [1:0][BANKS-1:0]      bank_enable;
    logic [1:0][BANKS-1:0][SELECT_BITS-1:0] bank_half;
    logic [1:0][BANKS-1:0][6:0] bank_address;
    logic [1:0][BANKS-1:0]      bank_cell_half;
    logic [1:0][BANKS-1:0][3:0] bank_weight0;
    logic [1:0][BANKS-1:0][3:0] bank_weight1;
    logic                 close_fire;
    logic [1:0]           close_fire_tag;
    logic                 take_fire;
    logic [3:0]           take_slot;
    logic                 free_fire;
    logic [3:0]           free_slot;
    logic [15:0][1:0]     slot_state;
    logic [15:0][2:0]     slot_tile_x;
    logic [15:0][4:0]     slot_tile_y;
    logic [15:0][1:0]     slot_tag;
    logic                 slot_in_use;

    vgb_part_slots #(
        .LANES (LANES)
    ) u_slots (
        .clk            (core_clk),
        .rst_n          (reset_n),
        .cfg_spill      (cfg_spill),
        .p1_load        (p1_load),
        .next_tag       (held_tag),
        .next_tile_x    (next_tile_x),
        .next_tile_y    (next_tile_y),
        .p1_valid       (p1_valid),
        .p1_lane_valid  (p1_lane_valid),
        .p1_close       (p1_close),
        .p1_tag         (p1_tag),
        .cell_enable    (cell_enable),
        .tile_x         (tile_x),
        .tile_y         (tile_y),
        .column         (column),
        .row            (row),
        .cell_bank      (cell_bank),
        .column_weight  (column_weight),
        .fraction_y     (fraction_y),
        .p3_ready       (p3_ready),
        .close_room     (close_room),
        .p2_advance     (p2_advance),
        .lane_keep      (lane_keep),
        .bank_enable    (bank_enable),
        .bank_half      (bank_half),
        .bank_address   (bank_address),
        .bank_cell_half (bank_cell_half),
        .bank_weight0   (bank_weight0),
        .bank_weight1   (bank_weight1),
        .st_drop        (st_drop),
        .close_fire     (close_fire),
        .close_tag      (close_fire_tag),
        .take_fire      (take_fire),
        .take_slot      (take_slot),
        .free_fire      (free_fire),
        .free_slot      (free_slot),
        .slot_state     (slot_state),
        .slot_tile_x    (slot_tile_x),
        .slot_tile_y    (slot_tile_y),
        .slot_tag       (slot_tag),
        .slot_in_use    (slot_in_use)
    );

    // ========================================================================
    // P3 arbitration for each macro port
    // ========================================================================

    logic [15:0]      drain_macro;
    logic [6:0]       drain_address;
    logic [15:0]      request_valid;
    logic [15:0]      request_clear;
    logic [15:0][6:0] request_address;
    logic [15:0]      request_positive;
    logic [15:0][1:0] request_bin;
    logic [15:0]      request_cell_half;
    logic [15:0][3:0] request_weight0;
    logic [15:0][3:0] request_weight1;
    logic             close_valid;
    logic [1:0]       close_tag;
    logic             arbiter_busy;

    vgb_part_arbiter #(
        .LANES (LANES)
    ) u_arbiter (
        .clk               (core_clk),
        .rst_n             (reset_n),
        .p2_advance        (p2_advance),
        .lane_keep         (lane_keep),
        .bank_enable       (bank_enable),
        .bank_half         (bank_half),
        .bank_address      (bank_address),
        .bank_cell_half    (bank_cell_half),
        .bank_weight0      (bank_weight0),
        .bank_weight1      (bank_weight1),
        .lane_positive     (positive),
        .lane_first_bin    (first_bin),
        .p2_close          (p1_close),
        .p2_tag            (p1_tag),
        .p3_ready          (p3_ready),
        .drain_macro       (drain_macro),
        .drain_address     (drain_address),
        .request_valid     (request_valid),
        .request_clear     (request_clear),
        .request_address   (request_address),
        .request_positive  (request_positive),
        .request_bin       (request_bin),
        .request_cell_half (request_cell_half),
        .request_weight0   (request_weight0),
        .request_weight1   (request_weight1),
        .close_valid       (close_valid),
        .close_tag         (close_tag),
        .busy              (arbiter_busy)
    );

    // ========================================================================
    // P4 to P7 read-modify-write, one unit a macro
    // ========================================================================

    // Macro (16 / BANKS) b + h is bank b with macro select h
    logic [15:0][63:0] read_value;
    logic [15:0]       bank_busy;

    for (genvar m = 0; m < 16; m++) begin : g_macro
        vgb_part_bank u_bank (
            .clk               (core_clk),
            .rst_n             (reset_n),
            .test_mode         (test_mode),
            .init_active       (init_active),
            .init_address      (init_address),
            .request_valid     (request_valid[m]),
            .request_clear     (request_clear[m]),
            .request_address   (request_address[m]),
            .request_positive  (request_positive[m]),
            .request_bin       (request_bin[m]),
            .request_cell_half (request_cell_half[m]),
            .request_weight0   (request_weight0[m]),
            .request_weight1   (request_weight1[m]),
            .read_value        (read_value[m]),
            .busy              (bank_busy[m])
        );
    end

    // ========================================================================
    // Drain
    // ========================================================================

    logic drain_busy;

    vgb_part_drain #(
        .LANES (LANES)
    ) u_drain (
        .clk              (core_clk),
        .port_rst_n       (core_rst_n),
        .rst_n            (reset_n),
        .close_enter      (p2_advance && p1_close),
        .close_room       (close_room),
        .close_valid      (close_valid),
        .close_tag        (close_tag),
        .slot_state       (slot_state),
        .slot_tile_x      (slot_tile_x),
        .slot_tile_y      (slot_tile_y),
        .slot_tag         (slot_tag),
        .close_fire       (close_fire),
        .close_fire_tag   (close_fire_tag),
        .take_fire        (take_fire),
        .take_slot        (take_slot),
        .free_fire        (free_fire),
        .free_slot        (free_slot),
        .drain_macro      (drain_macro),
        .drain_address    (drain_address),
        .read_value       (read_value),
        .dr_valid         (dr_valid),
        .dr_ready         (dr_ready),
        .dr_data          (dr_data),
        .dr_tile_x        (dr_tile_x),
        .dr_tile_y        (dr_tile_y),
        .dr_tag           (dr_tag),
        .dr_last          (dr_last),
        .dr_end           (dr_end),
        .busy             (drain_busy)
    );

    // ========================================================================
    // Status and scan
    // ========================================================================

    // The bank flags reach st_idle over two register levels. The other flags
    // are held over the same two cycles, so work that moves into a bank while
    // its flag is on the way is still seen. The input flags also act at once,
    // so a new event clears st_idle as early as before.
    logic [3:0] group_busy;
    logic       banks_busy;
    logic [1:0] core_busy;
    logic       front_busy;
    logic [1:0] front_busy_seen;

    assign front_busy = init_active || input_busy || p1_valid;

    always_ff @(posedge core_clk) begin
        if (!reset_n) begin
            group_busy      <= '1;
            banks_busy      <= 1'b1;
            core_busy       <= '1;
            front_busy_seen <= '1;
        end else begin
            for (int g = 0; g < 4; g++) begin
                group_busy[g] <= |bank_busy[4 * g +: 4];
            end
            banks_busy      <= |group_busy;
            core_busy       <= {core_busy[0], slot_in_use || arbiter_busy || drain_busy};
            front_busy_seen <= {front_busy_seen[0], front_busy};
        end
    end

    always_ff @(posedge core_clk) begin
        if (!reset_n) begin
            st_idle <= 1'b0;
        end else begin
            st_idle <= !front_busy && !(|front_busy_seen) && !(|core_busy) && !banks_busy;
        end
    end

    assign scan_out = '0;

endmodule
