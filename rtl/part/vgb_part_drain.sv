// ============================================================================
// vgb_part_drain.sv : window queue, tile read-then-clear and beat output
// ============================================================================

module vgb_part_drain #(
    parameter int LANES = 2
) (
    input  logic                  clk,
    input  logic                  port_rst_n,
    input  logic                  rst_n,

    // close markers entering arbitration and leaving it
    input  logic                  close_enter,
    output logic                  close_room,
    input  logic                  close_valid,
    input  logic [1:0]            close_tag,

    // slot table
    input  logic [15:0][1:0]      slot_state,
    input  logic [15:0][2:0]      slot_tile_x,
    input  logic [15:0][4:0]      slot_tile_y,
    input  logic [15:0][1:0]      slot_tag,
    output logic                  close_fire,
    output logic [1:0]            close_fire_tag,
    output logic                  take_fire,
    output logic [3:0]            take_slot,
    output logic                  free_fire,
    output logic [3:0]            free_slot,

    // read of one tile row
    output logic [15:0]           drain_macro,
    output logic [6:0]            drain_address,
    input  logic [15:0][63:0]     read_value,

    // drain port
    output logic                  dr_valid,
    input  logic                  dr_ready,
    output logic [127:0]          dr_data,
    output logic [2:0]            dr_tile_x,
    output logic [4:0]            dr_tile_y,
    output logic [1:0]            dr_tag,
    output logic                  dr_last,
    output logic                  dr_end,

    output logic                  busy
);

    // ------------------------------------------------------------------------
    // Close markers to the slot table and window queue
    // ------------------------------------------------------------------------

    // The marker follows its transfer's writes from arbitration to P7
    logic [7:4]       close_stage;
    logic [7:4][1:0]  close_stage_tag;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            close_stage <= '0;
        end else begin
            close_stage <= {close_stage[6:4], close_valid};
        end
    end

    always_ff @(posedge clk) begin
        close_stage_tag <= {close_stage_tag[6:4], close_tag};
    end

    assign close_fire     = close_stage[7];
    assign close_fire_tag = close_stage_tag[7];

    logic [3:0][1:0] queue_tag;
    logic [1:0]      queue_write;
    logic [1:0]      queue_read;
    logic [2:0]      queue_count;
    logic            queue_pop;
    logic [1:0]      head_tag;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            queue_write <= '0;
            queue_read  <= '0;
            queue_count <= '0;
        end else begin
            if (close_fire) begin
                queue_write <= queue_write + 2'd1;
            end
            if (queue_pop) begin
                queue_read <= queue_read + 2'd1;
            end
            queue_count <= queue_count + 3'(close_fire) - 3'(queue_pop);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            queue_tag <= '0;
        end else if (close_fire) begin
            queue_tag[queue_write] <= close_fire_tag;
        end
    end

    assign head_tag = queue_tag[queue_read];

    // Markers are owed an end mark from slot lookup on. The window rule of
    // the top keeps them to four, and a fifth is held rather than lost.
    logic [2:0] close_owed;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            close_owed <= '0;
        end else begin
            close_owed <= close_owed + 3'(close_enter) - 3'(queue_pop);
        end
    end

    assign close_room = close_owed < 3'd4;

    // ------------------------------------------------------------------------
    // Next tile of the oldest window
    // ------------------------------------------------------------------------

    logic       found;
    logic [3:0] found_slot;
    logic [2:0] found_tile_x;
    logic [4:0] found_tile_y;
    logic [1:0] settle;

    vgb_part_finder u_finder (
        .clk          (clk),
        .rst_n        (rst_n),
        .window_tag   (head_tag),
        .slot_state   (slot_state),
        .slot_tile_x  (slot_tile_x),
        .slot_tile_y  (slot_tile_y),
        .slot_tag     (slot_tag),
        .found        (found),
        .found_slot   (found_slot),
        .found_tile_x (found_tile_x),
        .found_tile_y (found_tile_y)
    );

    // The finder lags the slot table by three cycles, so its answer is used
    // only three cycles after the last change of the table or the queue head.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            settle <= 2'd3;
        end else if (close_fire || take_fire || queue_pop) begin
            settle <= 2'd3;
        end else if (settle != 2'd0) begin
            settle <= settle - 2'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Read sequencer
    // ------------------------------------------------------------------------

    // Entries are counted from issue to the last beat leaving, so a read is
    // issued only when its two beats have room. The issue count and the FIFO
    // read pointer run modulo eight, and their difference is the count.
    // A credit comes back eight cycles after its issue, so four credits hold
    // one beat a cycle with no margin. A further return stage needs a deeper
    // FIFO and more credits.
    //
    // At one lane a read returns one beat, so a tile takes 64 reads, and two
    // reads in consecutive cycles fill one FIFO entry. The credit is taken
    // by the first and the second always follows it.
    localparam int READ_BITS   = LANES == 1 ? 6 : 5;
    localparam int COLUMN_BITS = READ_BITS - 4;

    logic       reading;
    logic [3:0] tile_slot;
    logic [2:0] tile_x;
    logic [4:0] tile_y;
    logic [READ_BITS-1:0] read_index;
    logic       second_read;
    logic       last_entry;
    logic [2:0] issue_count;
    logic [2:0] fifo_read;
    logic [2:0] outstanding;
    logic       credit_ok;
    logic       entry_pop;
    logic       issue_read;
    logic       issue_end;

    assign outstanding = issue_count - fifo_read;
    assign credit_ok   = outstanding < 3'd4;
    assign take_fire  = !reading && queue_count != 3'd0 && settle == 2'd0 && found;
    assign take_slot  = found_slot;
    assign issue_end  = !reading && queue_count != 3'd0 && settle == 2'd0 && !found && credit_ok;
    assign second_read = LANES == 1 && read_index[0];
    assign last_entry  = LANES == 1 ? read_index[READ_BITS-1:1] == '1 : read_index == '1;
    assign issue_read = reading && (credit_ok || second_read);
    assign queue_pop  = issue_end;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reading    <= 1'b0;
            read_index <= '0;
        end else if (take_fire) begin
            reading    <= 1'b1;
            read_index <= '0;
        end else if (issue_read) begin
            read_index <= read_index + 1'b1;
            if (&read_index) begin
                reading <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (take_fire) begin
            tile_slot <= found_slot;
            tile_x    <= found_tile_x;
            tile_y    <= found_tile_y;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            issue_count <= '0;
        end else if ((issue_read && !second_read) || issue_end) begin
            issue_count <= issue_count + 3'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Token pipe from issue to write-back
    // ------------------------------------------------------------------------

    // Stage 3 is the request seen by arbitration. A token is a row read or
    // the end mark of a window, and the end mark takes no macro.
    logic [7:3]      token_valid;
    logic [7:3]      token_end;
    logic [7:3]      token_last;
    logic [7:3][3:0] token_slot;
    logic [6:3][3:0] token_row;
    logic [COLUMN_BITS-1:0] token_column;
    logic [7:3][2:0] token_tile_x;
    logic [7:3][4:0] token_tile_y;
    logic [7:3][1:0] token_tag;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            token_valid <= '0;
        end else begin
            token_valid <= {token_valid[6:3], issue_read || issue_end};
        end
    end

    always_ff @(posedge clk) begin
        token_end    <= {token_end[6:3], issue_end};
        token_last   <= {token_last[6:3], last_entry};
        token_slot   <= {token_slot[6:3], tile_slot};
        token_row    <= {token_row[5:3], read_index[READ_BITS-1 -: 4]};
        token_column <= read_index[COLUMN_BITS-1:0];
        token_tile_x <= {token_tile_x[6:3], issue_end ? 3'd0 : tile_x};
        token_tile_y <= {token_tile_y[6:3], issue_end ? 5'd0 : tile_y};
        token_tag    <= {token_tag[6:3], head_tag};
    end

    // Macros of the read, registered at issue for the arbitration
    logic [1:0] issue_row;

    assign issue_row = read_index[READ_BITS-4 +: 2];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            drain_macro <= '0;
        end else begin
            for (int m = 0; m < 16; m++) begin
                case (LANES)
                    1:       drain_macro[m] <= issue_read && m / 8 == int'(issue_row[0])
                                               && m % 4 == int'(tile_slot[3:2]);
                    4:       drain_macro[m] <= issue_read && m / 4 == int'(issue_row[1:0]);
                    default: drain_macro[m] <= issue_read && m / 8 == int'(issue_row[0])
                                               && m % 2 == int'(tile_slot[3]);
                endcase
            end
        end
    end

    if (LANES == 1) begin : g_address_one
        assign drain_address = {token_slot[3][1:0], token_row[3][3:1], token_column};
    end else if (LANES == 4) begin : g_address_four
        assign drain_address = {token_slot[3][3:0], token_row[3][3:2], token_column};
    end else begin : g_address_two
        assign drain_address = {token_slot[3][2:0], token_row[3][3:1], token_column};
    end

    // Slot release after the last clear of the tile has been written. At
    // one lane both reads of the last entry carry token_last.
    logic [7:6] token_second;

    if (LANES == 1) begin : g_second
        logic [7:3] second_stage;

        always_ff @(posedge clk) begin
            second_stage <= {second_stage[6:3], issue_read && second_read};
        end

        assign token_second = second_stage[7:6];
    end else begin : g_no_second
        assign token_second = '0;
    end

    assign free_fire = token_valid[7] && !token_end[7] && token_last[7] && (LANES != 1 || token_second[7]);
    assign free_slot = token_slot[7];

    // ------------------------------------------------------------------------
    // Row return
    // ------------------------------------------------------------------------

    // The row is gathered over two cycles. Each macro pair is narrowed to one
    // word in stage 6, and the words of the row are picked in stage 7 as they
    // enter the FIFO. Every select, clear and write enable has its own
    // register copy for 32 or 64 bits, so no select net crosses the
    // partition with a large load.
    logic [7:0][1:0]  pair_half;
    logic [7:0][1:0]  pair_clear;
    logic [7:0][63:0] pair_word;
    logic [3:0][1:0]  word_row;
    logic [3:0][1:0]  word_macro;
    logic             pair_select;

    // Pair p is macros 2p and 2p + 1 by slot half at two lanes, and macros
    // p and 8 + p by row parity at one lane and by row bit 1 at four.
    function automatic int pair_macro(input int pair, input int select);
        return LANES == 2 ? 2 * pair + select : pair + 8 * select;
    endfunction

    always_comb begin
        case (LANES)
            1:       pair_select = token_row[5][0];
            4:       pair_select = token_row[5][1];
            default: pair_select = token_slot[5][3];
        endcase
    end

    always_ff @(posedge clk) begin
        pair_half  <= {16{pair_select}};
        pair_clear <= {16{token_end[5]}};
        word_row   <= {8{token_row[6][0]}};
    end

    if (LANES == 1) begin : g_word_macro
        always_ff @(posedge clk) begin
            word_macro <= {4{token_slot[6][3:2]}};
        end
    end else begin : g_no_word_macro
        assign word_macro = '0;
    end

    always_ff @(posedge clk) begin
        for (int p = 0; p < 8; p++) begin
            for (int k = 0; k < 2; k++) begin
                if (pair_clear[p][k]) begin
                    pair_word[p][32 * k +: 32] <= '0;
                end else if (pair_half[p][k]) begin
                    pair_word[p][32 * k +: 32] <= read_value[pair_macro(p, 1)][32 * k +: 32];
                end else begin
                    pair_word[p][32 * k +: 32] <= read_value[pair_macro(p, 0)][32 * k +: 32];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Beat FIFO
    // ------------------------------------------------------------------------

    localparam int DEPTH = 4;

    logic [DEPTH-1:0][255:0] fifo_data;
    logic [DEPTH-1:0]        fifo_end;
    logic [DEPTH-1:0]        fifo_last;
    logic [DEPTH-1:0][2:0]   fifo_tile_x;
    logic [DEPTH-1:0][4:0]   fifo_tile_y;
    logic [DEPTH-1:0][1:0]   fifo_tag;
    logic [2:0]              fifo_write;
    logic [1:0]              write_next;
    logic [DEPTH-1:0][4:0]   entry_write;
    logic                    fifo_filled;
    logic                    fifo_push;
    logic [255:0]            row_words;
    logic [127:0]            beat_cells;
    logic                    beat_half;
    logic                    head_end;

    // Word i of the row comes from bank {row parity, i}
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            for (int k = 0; k < 2; k++) begin
                if (word_row[i][k]) begin
                    row_words[64 * i + 32 * k +: 32] = pair_word[4 + i][32 * k +: 32];
                end else begin
                    row_words[64 * i + 32 * k +: 32] = pair_word[i][32 * k +: 32];
                end
            end
        end
    end

    // One lane: cell {x[1], x[0]} of the beat is cell x[1] of the word of
    // bank x[0], in pair 4 x[0] + s[3:2]
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            beat_cells[32 * i +: 32] = pair_word[4 * (i % 2) + int'(word_macro[i])][32 * (i / 2) +: 32];
        end
    end

    assign fifo_push = token_valid[7] && !token_second[7];

    // Write enables are decoded a cycle ahead, one copy a word and one for
    // the beat fields. Credits are taken at issue, so a push always has room.
    // At one lane bit 0 writes the first beat of the entry, bit 1 the second
    // beat a cycle after the push, and bit 4 the beat fields.
    assign write_next = fifo_write[1:0] + 2'(fifo_push);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            entry_write <= '0;
        end else begin
            for (int e = 0; e < DEPTH; e++) begin
                if (LANES == 1) begin
                    entry_write[e] <= {token_valid[6] && !token_second[6] && write_next == 2'(e), 2'b00,
                                       token_valid[6] && token_second[6] && write_next - 2'd1 == 2'(e),
                                       token_valid[6] && !token_second[6] && write_next == 2'(e)};
                end else begin
                    entry_write[e] <= {5{token_valid[6] && write_next == 2'(e)}};
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int e = 0; e < DEPTH; e++) begin
            for (int i = 0; i < 4; i++) begin
                if (LANES == 1) begin
                    for (int k = 0; k < 2; k++) begin
                        if (entry_write[e][k]) begin
                            fifo_data[e][64 * i + 32 * k +: 32] <= beat_cells[32 * i +: 32];
                        end
                    end
                end else if (entry_write[e][i]) begin
                    fifo_data[e][64 * i +: 64] <= row_words[64 * i +: 64];
                end
            end
            if (entry_write[e][4]) begin
                fifo_end[e]    <= token_end[7];
                fifo_last[e]   <= token_last[7];
                fifo_tile_x[e] <= token_tile_x[7];
                fifo_tile_y[e] <= token_tile_y[7];
                fifo_tag[e]    <= token_tag[7];
            end
        end
    end

    // dr_ready arrives late, so it only selects between values that are
    // formed from registers beforehand.
    logic       advance;
    logic [2:0] read_next;

    assign fifo_filled = fifo_write != fifo_read;
    assign head_end    = fifo_end[fifo_read[1:0]];
    assign advance     = !dr_valid || dr_ready;
    assign entry_pop   = advance && fifo_filled && (head_end || beat_half);
    assign read_next   = fifo_read + 3'd1;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fifo_write <= '0;
            fifo_read  <= '0;
            beat_half  <= 1'b0;
        end else begin
            if (fifo_push) begin
                fifo_write <= fifo_write + 3'd1;
            end
            if (entry_pop) begin
                fifo_read <= read_next;
            end
            if (advance && fifo_filled && !head_end) begin
                beat_half <= !beat_half;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    // dr_valid takes the port reset itself and falls at the first edge of a
    // reset, like ev_ready.
    always_ff @(posedge clk) begin
        if (!port_rst_n) begin
            dr_valid <= 1'b0;
        end else if (advance) begin
            dr_valid <= fifo_filled;
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            for (int i = 0; i < 4; i++) begin
                dr_data[32 * i +: 32] <= fifo_data[fifo_read[1:0]][64 * i + 32 * int'(beat_half) +: 32];
            end
        end
    end

    // Beat fields are reset so that no control output is unknown
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            dr_tile_x <= '0;
            dr_tile_y <= '0;
            dr_tag    <= '0;
            dr_end    <= 1'b0;
            dr_last   <= 1'b0;
        end else if (advance) begin
            dr_tile_x <= fifo_filled ? fifo_tile_x[fifo_read[1:0]] : 3'd0;
            dr_tile_y <= fifo_filled ? fifo_tile_y[fifo_read[1:0]] : 5'd0;
            dr_tag    <= fifo_filled ? fifo_tag[fifo_read[1:0]] : 2'd0;
            dr_end    <= fifo_filled && head_end;
            dr_last   <= fifo_filled && fifo_last[fifo_read[1:0]] && beat_half && !head_end;
        end
    end

    assign busy = reading || queue_count != 3'd0 || issue_count != fifo_read
                  || |token_valid || |close_stage || dr_valid;

endmodule
