// ============================================================================
// vgb_spine_fwd.sv : spine stage feeding one partition column
// ============================================================================

module vgb_spine_fwd #(
    parameter int COLUMN = 0
) (
    input  logic                clk,
    input  logic                rst_n,

    // spine word from the west
    input  logic                in_valid,
    output logic                in_ready,
    input  logic [90:0]         in_word,

    // spine word to the east
    output logic                out_valid,
    input  logic                out_ready,
    output logic [90:0]         out_word,

    // partition event ports, index 0 north and 1 south
    output logic [1:0][1:0]     ev_valid,
    output logic [1:0]          ev_close,
    output logic [1:0][1:0]     ev_tag,
    output logic [1:0][1:0][6:0] ev_x,
    output logic [1:0][1:0][8:0] ev_y,
    output logic [1:0][1:0][3:0] ev_fx,
    output logic [1:0][1:0][3:0] ev_fy,
    output logic [1:0][1:0][1:0] ev_tb,
    output logic [1:0][1:0][3:0] ev_ft,
    output logic [1:0][1:0]     ev_pol,
    output logic [1:0][1:0][1:0] ev_cm,
    input  logic [1:0]          ev_ready,

    // a word is held in this stage
    output logic                busy
);

    localparam int LANE_BITS  = 44;
    localparam int FIRST_EAST = 2 * COLUMN + 2;
    localparam bit HAS_EAST   = COLUMN < 3;

    // ------------------------------------------------------------------------
    // Input skid and held word
    // ------------------------------------------------------------------------

    logic        word_valid;
    logic        word_leave;
    logic [90:0] word;

    vgb_skid #(
        .WIDTH (91)
    ) u_skid (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (in_valid),
        .in_ready  (in_ready),
        .in_data   (in_word),
        .out_valid (word_valid),
        .out_ready (word_leave),
        .out_data  (word)
    );

    // ------------------------------------------------------------------------
    // Lane fields
    // ------------------------------------------------------------------------

    logic [1:0]      lane_valid;
    logic [1:0][7:0] lane_mask;
    logic [1:0][2:0] lane_owner;
    logic [1:0][6:0] lane_x;
    logic [1:0]      lane_right;
    logic [1:0][8:0] lane_y;
    logic [1:0][3:0] lane_fx;
    logic [1:0][3:0] lane_fy;
    logic [1:0][1:0] lane_tb;
    logic [1:0][3:0] lane_ft;
    logic [1:0]      lane_pol;
    logic            word_close;
    logic [1:0]      word_tag;

    always_comb begin
        for (int i = 0; i < 2; i++) begin
            lane_valid[i] = word[LANE_BITS*i];
            lane_mask[i]  = word[LANE_BITS*i + 1  +: 8];
            lane_owner[i] = word[LANE_BITS*i + 9  +: 3];
            lane_x[i]     = word[LANE_BITS*i + 12 +: 7];
            lane_right[i] = word[LANE_BITS*i + 19];
            lane_y[i]     = word[LANE_BITS*i + 20 +: 9];
            lane_fx[i]    = word[LANE_BITS*i + 29 +: 4];
            lane_fy[i]    = word[LANE_BITS*i + 33 +: 4];
            lane_tb[i]    = word[LANE_BITS*i + 37 +: 2];
            lane_ft[i]    = word[LANE_BITS*i + 39 +: 4];
            lane_pol[i]   = word[LANE_BITS*i + 43];
        end
    end

    assign word_close = word[2*LANE_BITS];
    assign word_tag   = word[2*LANE_BITS+1 +: 2];

    // ------------------------------------------------------------------------
    // Consumers of the held word
    // ------------------------------------------------------------------------

    logic [1:0][1:0] local_lanes;
    logic [1:0]      need_local;
    logic            need_east;
    logic [1:0]      done_local;
    logic            done_east;
    logic [1:0]      offer_local;
    logic            offer_east;
    logic [1:0]      take_local;
    logic            take_east;
    logic [1:0]      later_lanes;

    always_comb begin
        for (int s = 0; s < 2; s++) begin
            for (int i = 0; i < 2; i++) begin
                local_lanes[s][i] = lane_valid[i] & lane_mask[i][2*COLUMN + s];
            end
            need_local[s] = (|local_lanes[s]) | word_close;
        end
        for (int i = 0; i < 2; i++) begin
            later_lanes[i] = HAS_EAST && ((lane_mask[i] >> FIRST_EAST) != 8'd0);
        end
    end

    assign need_east = HAS_EAST & (word_close | (|later_lanes));

    assign offer_local = {2{word_valid}} & need_local & ~done_local;
    assign offer_east  = word_valid & need_east & ~done_east;
    assign take_local  = offer_local & ev_ready;
    assign take_east   = offer_east & out_ready;

    // The word leaves once every consumer it needs has taken it.
    assign word_leave = word_valid
                      & (~need_local[0] | done_local[0] | take_local[0])
                      & (~need_local[1] | done_local[1] | take_local[1])
                      & (~need_east | done_east | take_east);

    always_ff @(posedge clk) begin
        if (!rst_n || word_leave) begin
            done_local <= '0;
            done_east  <= 1'b0;
        end else begin
            done_local <= done_local | take_local;
            done_east  <= done_east | take_east;
        end
    end

    assign out_valid = offer_east;
    assign out_word  = word;
    assign busy      = word_valid;

    // ------------------------------------------------------------------------
    // Partition event ports
    // ------------------------------------------------------------------------

    logic [1:0][1:0] is_owner;

    always_comb begin
        for (int s = 0; s < 2; s++) begin
            ev_valid[s] = local_lanes[s] & {2{offer_local[s]}};
            ev_close[s] = word_close & offer_local[s];
            ev_tag[s]   = word_tag;
            for (int i = 0; i < 2; i++) begin
                is_owner[s][i] = lane_owner[i] == 3'(2*COLUMN + s);
                ev_x[s][i]     = is_owner[s][i] ? lane_x[i] : 7'd127;
                ev_cm[s][i]    = is_owner[s][i] ? {lane_right[i], 1'b1} : 2'b10;
                ev_y[s][i]     = lane_y[i];
                ev_fx[s][i]    = lane_fx[i];
                ev_fy[s][i]    = lane_fy[i];
                ev_tb[s][i]    = lane_tb[i];
                ev_ft[s][i]    = lane_ft[i];
                ev_pol[s][i]   = lane_pol[i];
            end
        end
    end

endmodule
