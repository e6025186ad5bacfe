// ============================================================================
// vgb_evt_in.sv : event stream input, word decode and time tracking
// ============================================================================

module vgb_evt_in (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                core_ready,

    // event stream
    input  logic [63:0]         s_evt_tdata,
    input  logic                s_evt_tvalid,
    output logic                evt_tready_q,

    // decoded beat
    output logic                dec_valid,
    input  logic                dec_ready,
    output logic [1:0][1:0]     dec_kind,
    output logic [1:0][33:0]    dec_time,
    output logic [1:0]          dec_pol,
    output logic [1:0][10:0]    dec_x,
    output logic [1:0][10:0]    dec_y,

    // status and counters
    output logic                busy,
    output logic                time_valid,
    output logic [31:0]         event_count,
    output logic [31:0]         time_word_count,
    output logic [31:0]         other_word_count,
    output logic [31:0]         no_time_count
);

    localparam logic [1:0] KIND_NONE  = 2'd0;
    localparam logic [1:0] KIND_EVENT = 2'd1;
    localparam logic [1:0] KIND_TIME  = 2'd2;

    // ------------------------------------------------------------------------
    // Port skid buffer
    // ------------------------------------------------------------------------

    logic        beat_valid;
    logic        beat_ready;
    logic [63:0] beat_data;
    logic        skid_ready;

    vgb_skid #(
        .WIDTH (64)
    ) u_port_skid (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (s_evt_tvalid & core_ready),
        .in_ready  (skid_ready),
        .in_data   (s_evt_tdata),
        .out_valid (beat_valid),
        .out_ready (beat_ready),
        .out_data  (beat_data)
    );

    assign evt_tready_q = skid_ready & core_ready;
    assign busy         = beat_valid | dec_valid;

    // ------------------------------------------------------------------------
    // Word decode
    // ------------------------------------------------------------------------

    logic             load;
    logic [1:0][31:0] word;
    logic [1:0][3:0]  word_type;
    logic [1:0]       is_event;
    logic [1:0]       is_time;
    logic [1:0]       is_other;
    logic [27:0]      time_high;
    logic [27:0]      high_after0;
    logic [27:0]      high_after1;
    logic             valid_after0;
    logic             valid_after1;
    logic [1:0]       timed_event;
    logic [1:0]       untimed_event;

    assign load       = beat_valid & (~dec_valid | dec_ready);
    assign beat_ready = ~dec_valid | dec_ready;

    always_comb begin
        for (int i = 0; i < 2; i++) begin
            word[i]      = beat_data[32*i +: 32];
            word_type[i] = word[i][31:28];
            is_event[i]  = (word_type[i] == 4'h0) | (word_type[i] == 4'h1);
            is_time[i]   = word_type[i] == 4'h8;
            is_other[i]  = ~is_event[i] & ~is_time[i];
        end
    end

    // word 0 is older, so a time-high in word 0 already times word 1
    assign high_after0  = is_time[0] ? word[0][27:0] : time_high;
    assign valid_after0 = time_valid | is_time[0];
    assign high_after1  = is_time[1] ? word[1][27:0] : high_after0;
    assign valid_after1 = valid_after0 | is_time[1];

    assign timed_event[0]   = is_event[0] & time_valid;
    assign timed_event[1]   = is_event[1] & valid_after0;
    assign untimed_event[0] = is_event[0] & ~time_valid;
    assign untimed_event[1] = is_event[1] & ~valid_after0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            time_high  <= '0;
            time_valid <= 1'b0;
        end else if (load) begin
            time_high  <= high_after1;
            time_valid <= valid_after1;
        end
    end

    // ------------------------------------------------------------------------
    // Decoded beat register
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            dec_valid <= 1'b0;
        end else if (beat_ready) begin
            dec_valid <= beat_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (load) begin
            dec_kind[0] <= is_time[0] ? KIND_TIME : (timed_event[0] ? KIND_EVENT : KIND_NONE);
            dec_kind[1] <= is_time[1] ? KIND_TIME : (timed_event[1] ? KIND_EVENT : KIND_NONE);
            dec_time[0] <= is_time[0] ? {word[0][27:0], 6'b0} : {time_high, word[0][27:22]};
            dec_time[1] <= is_time[1] ? {word[1][27:0], 6'b0} : {high_after0, word[1][27:22]};
            for (int i = 0; i < 2; i++) begin
                dec_pol[i] <= word[i][28];
                dec_x[i]   <= word[i][21:11];
                dec_y[i]   <= word[i][10:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Word counters
    // ------------------------------------------------------------------------

    // Per-beat counts are registered ahead of the 32-bit adds.
    logic [1:0] event_step;
    logic [1:0] time_step;
    logic [1:0] other_step;
    logic [1:0] no_time_step;

    always_ff @(posedge clk) begin
        if (!rst_n || !load) begin
            event_step   <= '0;
            time_step    <= '0;
            other_step   <= '0;
            no_time_step <= '0;
        end else begin
            event_step   <= {1'b0, is_event[0]} + {1'b0, is_event[1]};
            time_step    <= {1'b0, is_time[0]} + {1'b0, is_time[1]};
            other_step   <= {1'b0, is_other[0]} + {1'b0, is_other[1]};
            no_time_step <= {1'b0, untimed_event[0]} + {1'b0, untimed_event[1]};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            event_count      <= '0;
            time_word_count  <= '0;
            other_word_count <= '0;
            no_time_count    <= '0;
        end else begin
            event_count      <= event_count + 32'(event_step);
            time_word_count  <= time_word_count + 32'(time_step);
            other_word_count <= other_word_count + 32'(other_step);
            no_time_count    <= no_time_count + 32'(no_time_step);
        end
    end

endmodule
