// ============================================================================
// vgb_merge.sv : drain merge stage of one partition column
// ============================================================================

module vgb_merge #(
    parameter int COLUMN = 0
) (
    input  logic                clk,
    input  logic                rst_n,

    // drain stream from the west
    input  logic                up_valid,
    output logic                up_ready,
    input  logic [142:0]        up_beat,

    // drain stream to the east
    output logic                out_valid,
    input  logic                out_ready,
    output logic [142:0]        out_beat,

    // partition drain ports, index 0 north and 1 south
    input  logic [1:0]          dr_valid,
    output logic [1:0]          dr_ready,
    input  logic [1:0][127:0]   dr_data,
    input  logic [1:0][2:0]     dr_tile_x,
    input  logic [1:0][4:0]     dr_tile_y,
    input  logic [1:0][1:0]     dr_tag,
    input  logic [1:0]          dr_last,
    input  logic [1:0]          dr_end,
    input  logic [1:0][1:0]     st_drop,
    input  logic [1:0]          st_idle,

    // spine stage of this column holds a word
    input  logic                spine_busy,

    // status toward the west end
    input  logic                retire_in,
    input  logic                tile_in,
    input  logic [4:0]          drop_in,
    input  logic                idle_in,
    output logic                retire_out,
    output logic                tile_out,
    output logic [4:0]          drop_out,
    output logic                idle_out
);

    // Drain beat, LSB first: data[127:0], tile_x[5:0], tile_y[4:0], last,
    // end, tag[1:0].
    localparam int  BEAT_BITS = 143;
    localparam bit  HAS_UP    = COLUMN != 0;

    // ------------------------------------------------------------------------
    // Sources: 0 from the west, 1 north, 2 south
    // ------------------------------------------------------------------------

    logic                 head_valid;
    logic                 head_ready;
    logic [BEAT_BITS-1:0] head_beat;

    if (HAS_UP) begin : g_up
        vgb_skid #(
            .WIDTH (BEAT_BITS)
        ) u_skid (
            .clk       (clk),
            .rst_n     (rst_n),
            .in_valid  (up_valid),
            .in_ready  (up_ready),
            .in_data   (up_beat),
            .out_valid (head_valid),
            .out_ready (head_ready),
            .out_data  (head_beat)
        );
    end else begin : g_no_up
        logic unused_up;

        assign unused_up  = &{1'b0, up_valid, up_beat, head_ready};
        assign up_ready   = 1'b0;
        assign head_valid = 1'b0;
        assign head_beat  = '0;
    end

    // Each partition port lands in a skid stage, so dr_ready comes from a
    // flop and the partition outputs meet no logic shared with the other
    // sources.
    localparam int PORT_BITS = 140;

    logic [1:0]                port_valid;
    logic [1:0]                port_ready;
    logic [1:0][PORT_BITS-1:0] port_beat;

    for (genvar s = 0; s < 2; s++) begin : g_port
        vgb_skid #(
            .WIDTH (PORT_BITS)
        ) u_skid (
            .clk       (clk),
            .rst_n     (rst_n),
            .in_valid  (dr_valid[s]),
            .in_ready  (dr_ready[s]),
            .in_data   ({dr_tag[s], dr_end[s], dr_last[s], dr_tile_y[s], dr_tile_x[s], dr_data[s]}),
            .out_valid (port_valid[s]),
            .out_ready (port_ready[s]),
            .out_data  (port_beat[s])
        );
    end

    logic [2:0][BEAT_BITS-1:0] source_beat;
    logic [2:0]                source_valid;
    logic [2:0]                source_end;
    logic [2:0]                source_ready;

    always_comb begin
        source_beat[0]  = head_beat;
        source_valid[0] = head_valid;
        source_end[0]   = head_beat[BEAT_BITS-3];
        for (int s = 0; s < 2; s++) begin
            source_beat[s+1]  = {
                port_beat[s][139:138],
                1'b0,
                port_beat[s][136],
                port_beat[s][135:131],
                6'(5 * (2*COLUMN + s)) + 6'(port_beat[s][130:128]),
                port_beat[s][127:0]
            };
            source_valid[s+1] = port_valid[s];
            source_end[s+1]   = port_beat[s][137];
        end
    end

    assign head_ready = source_ready[0];
    assign port_ready = source_ready[2:1];

    // ------------------------------------------------------------------------
    // Tile arbitration within the current window
    // ------------------------------------------------------------------------

    logic [2:0] ended;
    logic [2:0] ended_all;
    logic [2:0] absorb;
    logic [2:0] candidate;
    logic [2:0] lock;
    logic [2:0] next_first;
    logic [2:0] pick;
    logic [2:0] grant;
    logic       out_free;
    logic       forward;
    logic       emit_end;
    logic       tile_done;
    logic [BEAT_BITS-1:0] granted_beat;
    logic [1:0] window_tag;

    // a column without a western neighbor has always ended
    assign ended_all = ended | {2'b0, ~HAS_UP};
    assign absorb    = source_valid & source_end & ~ended_all;
    assign candidate = source_valid & ~source_end & ~ended_all;
    assign out_free  = ~out_valid | out_ready;

    // round robin over whole tiles, one-hot, starting at next_first
    always_comb begin
        case (next_first)
            3'b010:  pick = candidate[1] ? 3'b010 : (candidate[2] ? 3'b100 : {2'b0, candidate[0]});
            3'b100:  pick = candidate[2] ? 3'b100 : (candidate[0] ? 3'b001 : {1'b0, candidate[1], 1'b0});
            default: pick = candidate[0] ? 3'b001 : (candidate[1] ? 3'b010 : {candidate[2], 2'b0});
        endcase
    end

    // a started tile keeps the output until its last beat
    assign grant    = (|lock) ? (lock & candidate) : pick;
    assign forward  = (|grant) & out_free;
    assign emit_end = (&ended_all) & ~(|lock) & out_free;

    always_comb begin
        granted_beat = '0;
        for (int j = 0; j < 3; j++) begin
            granted_beat = granted_beat | (source_beat[j] & {BEAT_BITS{grant[j]}});
        end
    end

    assign tile_done    = granted_beat[BEAT_BITS-4];
    assign source_ready = absorb | (grant & {3{out_free}});

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lock       <= '0;
            next_first <= 3'b001;
        end else if (forward) begin
            lock <= tile_done ? 3'b000 : grant;
            if (tile_done) begin
                next_first <= {grant[1:0], grant[2]};
            end
        end
    end

    // every source gives its end mark before the window moves on
    always_ff @(posedge clk) begin
        if (!rst_n || emit_end) begin
            ended <= '0;
        end else begin
            ended <= ended | absorb;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            window_tag <= '0;
        end else if (emit_end) begin
            window_tag <= window_tag + 2'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else if (out_free) begin
            out_valid <= forward | emit_end;
        end
    end

    always_ff @(posedge clk) begin
        if (forward) begin
            out_beat <= granted_beat;
        end else if (emit_end) begin
            out_beat <= {window_tag, 1'b1, 1'b0, 139'b0};
        end
    end

    // ------------------------------------------------------------------------
    // Status toward the west end
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            retire_out <= 1'b0;
            tile_out   <= 1'b0;
            drop_out   <= '0;
        end else begin
            retire_out <= retire_in;
            tile_out   <= tile_in;
            drop_out   <= drop_in + 5'(st_drop[0]) + 5'(st_drop[1]);
        end
    end

    // A partition's st_idle falls one cycle after it takes an event, so the
    // spine flag is held for one more cycle to leave no gap between them.
    logic spine_busy_q;
    logic column_empty;

    assign column_empty = ~head_valid & ~(|port_valid) & ~out_valid & ~(|ended)
                        & ~spine_busy & ~spine_busy_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            spine_busy_q <= 1'b1;
            idle_out     <= 1'b0;
        end else begin
            spine_busy_q <= spine_busy;
            idle_out     <= idle_in & column_empty & (&st_idle);
        end
    end

endmodule
