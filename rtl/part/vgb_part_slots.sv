// ============================================================================
// vgb_part_slots.sv : tile slot table, lookup, allocation and drops
// ============================================================================

module vgb_part_slots #(
    parameter int LANES = 2,
    localparam int BANKS = 4 * LANES,
    localparam int SELECT_BITS = LANES == 1 ? 2 : 1
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     cfg_spill,

    // event entering footprint expansion
    input  logic                     p1_load,
    input  logic [1:0]               next_tag,
    input  logic [1:0][1:0][2:0]     next_tile_x,
    input  logic [1:0][1:0][4:0]     next_tile_y,

    // footprint stage
    input  logic                     p1_valid,
    input  logic [1:0]               p1_lane_valid,
    input  logic                     p1_close,
    input  logic [1:0]               p1_tag,
    input  logic [1:0][3:0]          cell_enable,
    input  logic [1:0][1:0][2:0]     tile_x,
    input  logic [1:0][1:0][4:0]     tile_y,
    input  logic [1:0][1:0][3:0]     column,
    input  logic [1:0][1:0][3:0]     row,
    input  logic [1:0][3:0][BANKS-1:0] cell_bank,
    input  logic [1:0][1:0][1:0][3:0] column_weight,
    input  logic [1:0][3:0]          fraction_y,

    // toward arbitration
    input  logic                     p3_ready,
    input  logic                     close_room,
    output logic                     p2_advance,
    output logic [1:0]               lane_keep,
    output logic [1:0][BANKS-1:0]    bank_enable,
    // macro within the bank, the slot half at two lanes
    output logic [1:0][BANKS-1:0][SELECT_BITS-1:0] bank_half,
    output logic [1:0][BANKS-1:0][6:0] bank_address,
    output logic [1:0][BANKS-1:0]    bank_cell_half,
    output logic [1:0][BANKS-1:0][3:0] bank_weight0,
    output logic [1:0][BANKS-1:0][3:0] bank_weight1,
    output logic [1:0]               st_drop,

    // slot state changes from the back end
    input  logic                     close_fire,
    input  logic [1:0]               close_tag,
    input  logic                     take_fire,
    input  logic [3:0]               take_slot,
    input  logic                     free_fire,
    input  logic [3:0]               free_slot,

    // table contents
    output logic [15:0][1:0]         slot_state,
    output logic [15:0][2:0]         slot_tile_x,
    output logic [15:0][4:0]         slot_tile_y,
    output logic [15:0][1:0]         slot_tag,
    output logic                     slot_in_use
);

    localparam logic [1:0] FREE     = 2'd0;
    localparam logic [1:0] FILLING  = 2'd1;
    localparam logic [1:0] CLOSED   = 2'd2;
    localparam logic [1:0] DRAINING = 2'd3;

    logic                  spill;
    logic [15:0]           slot_free;
    logic [15:0]           freeing;
    logic [3:0]            tag_held;
    logic                  tags_full;
    logic [1:0]            free_valid;
    logic [1:0][2:0]       free_pick;

    logic [1:0][3:0]       hit;
    logic [1:0][3:0][3:0]  cell_slot;
    logic [1:0][3:0]       active;
    logic [1:0][3:0]       need;
    logic [1:0][3:0]       keep;
    logic                  any_need;
    logic                  tag_allowed;
    logic                  candidate_valid;
    logic [3:0]            candidate;
    logic [15:0]           candidate_select;
    logic                  alloc_ok;
    logic                  alloc_fire;
    logic [2:0]            alloc_tile_x;
    logic [4:0]            alloc_tile_y;

    // Configuration
    // The spill enable is registered at the partition edge and applies from
    // the following cycle.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            spill <= 1'b1;
        end else begin
            spill <= cfg_spill;
        end
    end

    // ========================================================================
    // Allocation from the event in P2
    // ========================================================================

    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            for (int k = 0; k < 4; k++) begin
                active[lane][k] = p1_lane_valid[lane] && cell_enable[lane][k];
                need[lane][k]   = active[lane][k] && !hit[lane][k];
                keep[lane][k]   = active[lane][k] && hit[lane][k];
            end
        end
    end

    assign any_need = |need;

    // Free slot of the window's own half first
    always_comb begin
        candidate_valid = free_valid[p1_tag[0]] || (spill && free_valid[!p1_tag[0]]);
        if (free_valid[p1_tag[0]]) begin
            candidate = {p1_tag[0], free_pick[p1_tag[0]]};
        end else begin
            candidate = {!p1_tag[0], free_pick[!p1_tag[0]]};
        end
        for (int s = 0; s < 16; s++) begin
            candidate_select[s] = candidate == 4'(s);
        end
    end

    // A third window allocates nothing while two others hold slots
    assign tag_allowed = tag_held[p1_tag] || !tags_full;
    assign alloc_ok    = tag_allowed && candidate_valid;
    assign alloc_fire  = p1_valid && any_need && alloc_ok;
    assign p2_advance  = p1_valid && !(any_need && alloc_ok) && p3_ready && (close_room || !p1_close);

    // Lane 0 cells are served first, so a lane 1 tile never takes the last
    // free slot from an older event.
    always_comb begin
        alloc_tile_x = '0;
        alloc_tile_y = '0;
        for (int lane = 1; lane >= 0; lane--) begin
            for (int k = 3; k >= 0; k--) begin
                if (need[lane][k]) begin
                    alloc_tile_x = tile_x[lane][k % 2];
                    alloc_tile_y = tile_y[lane][k / 2];
                end
            end
        end
    end

    // ========================================================================
    // Slot table and its summaries
    // ========================================================================

    always_comb begin
        for (int s = 0; s < 16; s++) begin
            slot_free[s] = slot_state[s] == FREE;
            freeing[s]   = free_fire && free_slot == 4'(s);
        end
    end

    assign slot_in_use = ~&slot_free;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_state  <= '0;
            slot_tile_x <= '0;
            slot_tile_y <= '0;
            slot_tag    <= '0;
        end else begin
            for (int s = 0; s < 16; s++) begin
                if (alloc_fire && candidate_select[s]) begin
                    slot_state[s]  <= FILLING;
                    slot_tile_x[s] <= alloc_tile_x;
                    slot_tile_y[s] <= alloc_tile_y;
                    slot_tag[s]    <= p1_tag;
                end
                if (close_fire && slot_state[s] == FILLING && slot_tag[s] == close_tag) begin
                    slot_state[s] <= CLOSED;
                end
                if (take_fire && take_slot == 4'(s)) begin
                    slot_state[s] <= DRAINING;
                end
                if (freeing[s]) begin
                    slot_state[s] <= FREE;
                end
            end
        end
    end

    // The summaries are kept one cycle ahead from the next table state, so
    // the allocation decision reads registers only.
    logic [3:0]       tag_held_next;
    logic [15:0]      free_next;
    logic [1:0]       free_valid_next;
    logic [1:0][2:0]  free_pick_next;

    always_comb begin
        for (int t = 0; t < 4; t++) begin
            tag_held_next[t] = alloc_fire && p1_tag == 2'(t);
            for (int s = 0; s < 16; s++) begin
                if (!slot_free[s] && !freeing[s] && slot_tag[s] == 2'(t)) begin
                    tag_held_next[t] = 1'b1;
                end
            end
        end
        for (int s = 0; s < 16; s++) begin
            free_next[s] = (slot_free[s] && !(alloc_fire && candidate_select[s])) || freeing[s];
        end
        for (int h = 0; h < 2; h++) begin
            free_valid_next[h] = |free_next[8 * h +: 8];
            free_pick_next[h]  = '0;
            for (int i = 7; i >= 0; i--) begin
                if (free_next[8 * h + i]) begin
                    free_pick_next[h] = 3'(i);
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tag_held   <= '0;
            tags_full  <= 1'b0;
            free_valid <= 2'b11;
            free_pick  <= '0;
        end else begin
            tag_held   <= tag_held_next;
            tags_full  <= (3'(tag_held_next[0]) + 3'(tag_held_next[1])
                          + 3'(tag_held_next[2]) + 3'(tag_held_next[3])) >= 3'd2;
            free_valid <= free_valid_next;
            free_pick  <= free_pick_next;
        end
    end

    // ========================================================================
    // Lookup of the event entering P1
    // ========================================================================

    // The lookup is done as the event is loaded and kept as hit bits. No
    // slot can be allocated at that edge, because allocation holds P2. While
    // the event waits, its own allocation is patched in by tile.
    logic [15:0]           next_open;
    logic [1:0][3:0]       hit_next;
    logic [1:0][3:0][3:0]  slot_next;

    always_comb begin
        for (int s = 0; s < 16; s++) begin
            next_open[s] = slot_state[s] == FILLING && slot_tag[s] == next_tag;
        end
        for (int lane = 0; lane < 2; lane++) begin
            for (int k = 0; k < 4; k++) begin
                logic [15:0] match;
                logic        fresh;
                for (int s = 0; s < 16; s++) begin
                    match[s] = next_open[s]
                               && slot_tile_x[s] == next_tile_x[lane][k % 2]
                               && slot_tile_y[s] == next_tile_y[lane][k / 2];
                end
                fresh = alloc_fire && !hit[lane][k]
                        && alloc_tile_x == tile_x[lane][k % 2]
                        && alloc_tile_y == tile_y[lane][k / 2];
                if (p1_load) begin
                    hit_next[lane][k]  = |match;
                    slot_next[lane][k] = '0;
                    for (int s = 0; s < 16; s++) begin
                        slot_next[lane][k] = slot_next[lane][k] | ({4{match[s]}} & 4'(s));
                    end
                end else begin
                    hit_next[lane][k]  = hit[lane][k] || fresh;
                    slot_next[lane][k] = fresh ? candidate : cell_slot[lane][k];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hit <= '0;
        end else begin
            hit <= hit_next;
        end
    end

    always_ff @(posedge clk) begin
        cell_slot <= slot_next;
    end

    // ========================================================================
    // Drops and the bank view of the event
    // ========================================================================

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            st_drop <= '0;
        end else if (p2_advance) begin
            st_drop <= 2'(|need[0]) + 2'(|need[1]);
        end else begin
            st_drop <= '0;
        end
    end

    // Row split of the weights
    logic [1:0][1:0][1:0][1:0][3:0] cell_weight;

    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
        for (genvar t = 0; t < 2; t++) begin : g_time
            for (genvar dx = 0; dx < 2; dx++) begin : g_column
                vgb_part_split u_split (
                    .weight   (column_weight[lane][t][dx]),
                    .fraction (fraction_y[lane]),
                    .low      (cell_weight[lane][t][dx][0]),
                    .high     (cell_weight[lane][t][dx][1])
                );
            end
        end
    end

    // Macro in the bank, word and cell of each footprint cell
    logic [1:0][3:0][SELECT_BITS-1:0] cell_macro;
    logic [1:0][3:0][6:0]             cell_address;
    logic [1:0][3:0]                  cell_half;

    for (genvar lane = 0; lane < 2; lane++) begin : g_cell_lane
        for (genvar k = 0; k < 4; k++) begin : g_cell
            if (LANES == 1) begin : g_one
                assign cell_macro[lane][k]   = cell_slot[lane][k][3:2];
                assign cell_address[lane][k] = {cell_slot[lane][k][1:0], row[lane][k / 2][3:1], column[lane][k % 2][3:2]};
                assign cell_half[lane][k]    = column[lane][k % 2][1];
            end else if (LANES == 4) begin : g_four
                assign cell_macro[lane][k]   = '0;
                assign cell_address[lane][k] = {cell_slot[lane][k], row[lane][k / 2][3:2], column[lane][k % 2][3]};
                assign cell_half[lane][k]    = column[lane][k % 2][2];
            end else begin : g_two
                assign cell_macro[lane][k]   = cell_slot[lane][k][3];
                assign cell_address[lane][k] = {cell_slot[lane][k][2:0], row[lane][k / 2][3:1], column[lane][k % 2][3]};
                assign cell_half[lane][k]    = column[lane][k % 2][2];
            end
        end
    end

    // A footprint meets four different banks, so at most one cell selects
    // each bank and the fields are merged with OR.
    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            lane_keep[lane] = |keep[lane];
            for (int b = 0; b < BANKS; b++) begin
                bank_enable[lane][b]    = 1'b0;
                bank_half[lane][b]      = '0;
                bank_address[lane][b]   = '0;
                bank_cell_half[lane][b] = 1'b0;
                bank_weight0[lane][b]   = '0;
                bank_weight1[lane][b]   = '0;
                for (int k = 0; k < 4; k++) begin
                    logic select;
                    select = keep[lane][k] && cell_bank[lane][k][b];
                    bank_enable[lane][b]    = bank_enable[lane][b] | select;
                    bank_half[lane][b]      = bank_half[lane][b] | ({SELECT_BITS{select}} & cell_macro[lane][k]);
                    bank_address[lane][b]   = bank_address[lane][b] | ({7{select}} & cell_address[lane][k]);
                    bank_cell_half[lane][b] = bank_cell_half[lane][b] | (select & cell_half[lane][k]);
                    bank_weight0[lane][b]   = bank_weight0[lane][b] | ({4{select}} & cell_weight[lane][0][k % 2][k / 2]);
                    bank_weight1[lane][b]   = bank_weight1[lane][b] | ({4{select}} & cell_weight[lane][1][k % 2][k / 2]);
                end
            end
        end
    end

endmodule
