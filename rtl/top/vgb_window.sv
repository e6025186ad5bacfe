// ============================================================================
// vgb_window.sv : window timer, close markers and time-bin position
// ============================================================================

module vgb_window (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                advance,

    // decoded beat
    input  logic                dec_valid,
    output logic                dec_ready,
    input  logic [1:0][1:0]     dec_kind,
    input  logic [1:0][33:0]    dec_time,
    input  logic [1:0]          dec_pol,
    input  logic [1:0][10:0]    dec_x,
    input  logic [1:0][10:0]    dec_y,

    // committed configuration
    input  logic [10:0]         cfg_crop_x,
    input  logic [10:0]         cfg_crop_y,
    input  logic [8:0]          cfg_scale,
    input  logic [13:0]         cfg_window,
    input  logic [18:0]         cfg_rate,
    input  logic                cfg_pending,
    input  logic                cfg_busy,
    output logic                cfg_taken,

    // window left the block
    input  logic                retire,

    // configuration copies for crop and scale
    output logic [1:0][10:0]    copy_crop_x,
    output logic [1:0][10:0]    copy_crop_y,
    output logic [1:0][8:0]     copy_scale,

    // timed lanes
    output logic                out_valid,
    output logic [1:0]          out_lane_valid,
    output logic [1:0]          out_pol,
    output logic [1:0][10:0]    out_x,
    output logic [1:0][10:0]    out_y,
    output logic                out_sel,
    output logic [1:0][1:0]     out_tb,
    output logic [1:0][3:0]     out_ft,
    output logic                out_close,
    output logic [1:0]          out_tag,

    // status and counters
    output logic                busy,
    output logic [13:0]         active_window,
    output logic [31:0]         window_count
);

    localparam logic [1:0] KIND_NONE  = 2'd0;
    localparam logic [1:0] KIND_EVENT = 2'd1;

    // ------------------------------------------------------------------------
    // Window state
    // ------------------------------------------------------------------------

    logic        started;
    logic [33:0] window_start;
    logic [33:0] window_end;
    logic [1:0]  tag;
    logic [2:0]  outstanding;
    logic        current_sel;
    logic        word0_done;
    logic [1:0][18:0] copy_rate;

    // ------------------------------------------------------------------------
    // Committed set, sampled on core_clk
    // ------------------------------------------------------------------------

    // The whole set is sampled in one cycle, so a start never mixes two
    // commits, and the register-side wires stay off the close path.
    logic [10:0] set_crop_x;
    logic [10:0] set_crop_y;
    logic [8:0]  set_scale;
    logic [13:0] set_window;
    logic [18:0] set_rate;
    logic        set_pending;
    logic        set_busy;

    always_ff @(posedge clk) begin
        set_crop_x  <= cfg_crop_x;
        set_crop_y  <= cfg_crop_y;
        set_scale   <= cfg_scale;
        set_window  <= cfg_window;
        set_rate    <= cfg_rate;
        set_pending <= cfg_pending;
        set_busy    <= cfg_busy;
    end

    // ------------------------------------------------------------------------
    // Close decision
    // ------------------------------------------------------------------------

    logic [1:0]       live;
    logic [1:0]       event_word;
    logic [1:0][33:0] past_end;
    logic [1:0]       passed;
    logic [1:0][33:0] past_next;
    logic [1:0]       fits;
    logic [1:0][33:0] since_start;
    logic [1:0][13:0] relative_time;
    logic             take_config;
    logic [13:0]      next_window;
    logic             close0;
    logic             close1;
    logic             first;
    logic             new_start;
    logic             start_index;
    logic [1:0]       copy_busy;
    logic             start_ok;
    logic             start_go;
    logic [33:0]      next_start;
    logic [33:0]      next_end;
    logic [33:0]      end_plus_window;
    logic [1:0][33:0] time_plus_window;
    logic [1:0]       restart;
    logic [1:0][33:0] word_next_start;
    logic [1:0][33:0] word_next_end;

    // A word past E restarts the timer at E when t - E - W is negative. The
    // sign of one three-input sum keeps a compare off the close path.
    always_comb begin
        for (int i = 0; i < 2; i++) begin
            event_word[i]    = dec_kind[i] == KIND_EVENT;
            past_end[i]      = dec_time[i] - window_end;
            passed[i]        = ~past_end[i][33];
            past_next[i]     = dec_time[i] - window_end - 34'(next_window);
            fits[i]          = past_next[i][33];
            since_start[i]   = dec_time[i] - window_start;
            relative_time[i] = since_start[i][33] ? 14'd0 : since_start[i][13:0];
        end
    end

    assign live[0] = dec_valid & (dec_kind[0] != KIND_NONE) & ~word0_done;
    assign live[1] = dec_valid & (dec_kind[1] != KIND_NONE);

    // The first start always takes the committed set. Later starts take it
    // only when a commit is pending and its rate is computed.
    assign take_config = (~started | set_pending) & ~set_busy;
    assign next_window = take_config ? set_window : active_window;

    assign close0      = started & live[0] & passed[0];
    assign close1      = started & ~close0 & live[1] & passed[1];
    assign first       = ~started & (live[0] | live[1]);
    assign new_start   = close0 | close1 | first;
    assign start_index = close1 | (first & ~live[0]);

    // Hold a start on a tag still in use, on a copy still read by events in
    // flight, or on a first start whose rate is not ready.
    assign start_ok = ~outstanding[2]
                    & ~(take_config & copy_busy[~current_sel])
                    & ~(first & set_busy);
    assign start_go = advance & new_start & start_ok;

    // Both candidate ends are summed ahead of the select to keep one adder
    // on the close path.
    assign end_plus_window     = window_end + 34'(next_window);
    assign time_plus_window[0] = dec_time[0] + 34'(next_window);
    assign time_plus_window[1] = dec_time[1] + 34'(next_window);

    // per-word candidates, so only the word select follows the close decision
    always_comb begin
        for (int i = 0; i < 2; i++) begin
            restart[i]         = first | ~fits[i];
            word_next_start[i] = restart[i] ? dec_time[i] : window_end;
            word_next_end[i]   = restart[i] ? time_plus_window[i] : end_plus_window;
        end
    end

    assign next_start = word_next_start[start_index];
    assign next_end   = word_next_end[start_index];

    assign dec_ready  = advance & ~new_start;

    // ------------------------------------------------------------------------
    // State update
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            started       <= 1'b0;
            window_start  <= '0;
            window_end    <= '0;
            active_window <= 14'd1000;
            tag           <= '0;
            current_sel   <= 1'b0;
        end else if (start_go) begin
            started       <= 1'b1;
            window_start  <= next_start;
            window_end    <= next_end;
            active_window <= next_window;
            tag           <= tag + {1'b0, ~first};
            current_sel   <= current_sel ^ take_config;
        end
    end

    always_ff @(posedge clk) begin
        if (start_go && take_config) begin
            copy_crop_x[~current_sel] <= set_crop_x;
            copy_crop_y[~current_sel] <= set_crop_y;
            copy_scale[~current_sel]  <= set_scale;
            copy_rate[~current_sel]   <= set_rate;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            word0_done <= 1'b0;
        end else if (advance && close1 && start_ok) begin
            word0_done <= 1'b1;
        end else if (dec_ready && dec_valid) begin
            word0_done <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            outstanding <= '0;
        end else begin
            outstanding <= outstanding + {2'b0, start_go} - {2'b0, retire};
        end
    end

    // The pulse spans two core_clk edges, so exactly one csr_clk edge sees it.
    logic taken_q;
    logic taken_qq;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            taken_q  <= 1'b0;
            taken_qq <= 1'b0;
        end else begin
            taken_q  <= start_go & take_config;
            taken_qq <= taken_q;
        end
    end

    assign cfg_taken = taken_q | taken_qq;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            window_count <= '0;
        end else if (start_go && !first) begin
            window_count <= window_count + 32'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Emit stage
    // ------------------------------------------------------------------------

    logic             emit_valid;
    logic [1:0]       emit_lane;
    logic             emit_close;
    logic             m0_valid;
    logic [1:0]       m0_lane_valid;
    logic [1:0]       m0_pol;
    logic [1:0][10:0] m0_x;
    logic [1:0][10:0] m0_y;
    logic             m0_sel;
    logic [1:0][13:0] m0_relative;
    logic [18:0]      m0_rate;
    logic             m0_close;
    logic [1:0]       m0_tag;

    // A closing word goes out after its close marker: word 0 waits a cycle
    // when it closes, and word 1 waits behind word 0 and the marker.
    always_comb begin
        emit_lane[0] = 1'b0;
        emit_lane[1] = 1'b0;
        emit_close   = 1'b0;
        if (new_start) begin
            emit_close   = start_ok & ~first;
            emit_lane[0] = start_ok & close1 & live[0] & event_word[0];
        end else begin
            emit_lane[0] = live[0] & event_word[0];
            emit_lane[1] = live[1] & event_word[1];
        end
    end

    assign emit_valid = emit_close | (|emit_lane);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            m0_valid <= 1'b0;
        end else if (advance) begin
            m0_valid <= emit_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            m0_lane_valid <= emit_lane;
            m0_close      <= emit_close;
            m0_tag        <= tag;
            m0_pol        <= dec_pol;
            m0_x          <= dec_x;
            m0_y          <= dec_y;
            m0_sel        <= current_sel;
            m0_relative   <= relative_time;
            m0_rate       <= copy_rate[current_sel];
        end
    end

    // ------------------------------------------------------------------------
    // Time-bin position: partial products
    // ------------------------------------------------------------------------

    logic             m1_valid;
    logic [1:0]       m1_lane_valid;
    logic [1:0]       m1_pol;
    logic [1:0][10:0] m1_x;
    logic [1:0][10:0] m1_y;
    logic             m1_sel;
    logic             m1_close;
    logic [1:0]       m1_tag;
    logic [1:0][3:0][18:0] m1_product;
    logic [3:0][4:0]       rate_slice;

    // The rate is cut into 5-bit slices, so each product fits in one cycle.
    assign rate_slice = {1'b0, m0_rate};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            m1_valid <= 1'b0;
        end else if (advance) begin
            m1_valid <= m0_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            m1_lane_valid <= m0_lane_valid;
            m1_close      <= m0_close;
            m1_tag        <= m0_tag;
            m1_pol        <= m0_pol;
            m1_x          <= m0_x;
            m1_y          <= m0_y;
            m1_sel        <= m0_sel;
            for (int i = 0; i < 2; i++) begin
                for (int k = 0; k < 4; k++) begin
                    m1_product[i][k] <= 19'(m0_relative[i]) * 19'(rate_slice[k]);
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Time-bin position: sum
    // ------------------------------------------------------------------------

    logic [1:0][33:0] position_sum;
    logic [1:0][5:0]  position;

    always_comb begin
        for (int i = 0; i < 2; i++) begin
            position_sum[i] = 34'(m1_product[i][0])
                            + 34'({m1_product[i][1], 5'b0})
                            + 34'({m1_product[i][2], 10'b0})
                            + 34'({m1_product[i][3], 15'b0});
            position[i]     = position_sum[i][25:20];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else if (advance) begin
            out_valid <= m1_valid;
        end
    end

    assign busy = m0_valid | m1_valid | out_valid;

    always_ff @(posedge clk) begin
        if (advance) begin
            out_lane_valid <= m1_lane_valid;
            out_close      <= m1_close;
            out_tag        <= m1_tag;
            out_pol        <= m1_pol;
            out_x          <= m1_x;
            out_y          <= m1_y;
            out_sel        <= m1_sel;
            for (int i = 0; i < 2; i++) begin
                out_tb[i] <= position[i][5:4];
                out_ft[i] <= position[i][3:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Copies still read downstream
    // ------------------------------------------------------------------------

    always_comb begin
        for (int c = 0; c < 2; c++) begin
            copy_busy[c] = 1'b0;
            for (int i = 0; i < 2; i++) begin
                copy_busy[c] = copy_busy[c]
                             | (m0_valid & m0_lane_valid[i] & (m0_sel == c[0]))
                             | (m1_valid & m1_lane_valid[i] & (m1_sel == c[0]))
                             | (out_valid & out_lane_valid[i] & (out_sel == c[0]));
            end
        end
    end

endmodule
