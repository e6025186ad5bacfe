// ============================================================================
// vgb_part_arbiter.sv : lane to macro crossbar and port arbitration
// ============================================================================

module vgb_part_arbiter #(
    parameter int LANES = 2,
    localparam int BANKS = 4 * LANES,
    localparam int SELECT_BITS = LANES == 1 ? 2 : 1
) (
    input  logic                  clk,
    input  logic                  rst_n,

    // slot lookup results
    input  logic                  p2_advance,
    input  logic [1:0]            lane_keep,
    input  logic [1:0][BANKS-1:0] bank_enable,
    input  logic [1:0][BANKS-1:0][SELECT_BITS-1:0] bank_half,
    input  logic [1:0][BANKS-1:0][6:0] bank_address,
    input  logic [1:0][BANKS-1:0] bank_cell_half,
    input  logic [1:0][BANKS-1:0][3:0] bank_weight0,
    input  logic [1:0][BANKS-1:0][3:0] bank_weight1,
    input  logic [1:0]            lane_positive,
    input  logic [1:0][1:0]       lane_first_bin,
    input  logic                  p2_close,
    input  logic [1:0]            p2_tag,
    output logic                  p3_ready,

    // drain read of one tile row, as the macros it takes
    input  logic [15:0]           drain_macro,
    input  logic [6:0]            drain_address,

    // macro requests
    output logic [15:0]           request_valid,
    output logic [15:0]           request_clear,
    output logic [15:0][6:0]      request_address,
    output logic [15:0]           request_positive,
    output logic [15:0][1:0]      request_bin,
    output logic [15:0]           request_cell_half,
    output logic [15:0][3:0]      request_weight0,
    output logic [15:0][3:0]      request_weight1,

    // close marker leaving with the last lane
    output logic                  close_valid,
    output logic [1:0]            close_tag,
    output logic                  busy
);

    localparam int MACROS_PER_BANK = 16 / BANKS;

    // Transfer word: lanes, bank fields, polarity, first bin, close marker
    localparam int WORD_BITS = 2 + 2 * BANKS * (1 + SELECT_BITS + 7 + 1 + 4 + 4) + 2 + 4 + 1 + 2;

    logic [WORD_BITS-1:0] incoming;
    logic [WORD_BITS-1:0] spare;
    logic                 spare_valid;

    logic [1:0]           lane_valid;
    logic [1:0][BANKS-1:0]      enable;
    logic [1:0][BANKS-1:0][SELECT_BITS-1:0] half;
    logic [1:0][BANKS-1:0][6:0] address;
    logic [1:0][BANKS-1:0]      cell_half;
    logic [1:0][BANKS-1:0][3:0] weight0;
    logic [1:0][BANKS-1:0][3:0] weight1;
    logic [1:0]           positive;
    logic [1:0][1:0]      first_bin;
    logic                 close;
    logic [1:0]           tag;

    logic [1:0][BANKS-1:0] drain_clash;
    logic [BANKS-1:0]      lane_clash;
    logic [1:0]           go;
    logic                 done;

    // Conflicts by macro of each bank
    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            drain_clash[0][b] = enable[0][b] && drain_macro[bank_macro(b, half[0][b])];
            drain_clash[1][b] = enable[1][b] && drain_macro[bank_macro(b, half[1][b])];
            lane_clash[b]     = enable[0][b] && enable[1][b] && half[0][b] == half[1][b];
        end
    end

    function automatic int bank_macro(input int bank, input logic [SELECT_BITS-1:0] select);
        return MACROS_PER_BANK == 1 ? bank : MACROS_PER_BANK * bank + int'(select);
    endfunction

    // Grants
    // The drain always wins. Lane 1 goes only with lane 0 or after it, so
    // the younger event never writes a cell ahead of the older one.
    assign go[0] = lane_valid[0] && !(|drain_clash[0]);
    assign go[1] = lane_valid[1] && !(|drain_clash[1])
                   && (!lane_valid[0] || (go[0] && !(|lane_clash)));

    assign done     = (!lane_valid[0] || go[0]) && (!lane_valid[1] || go[1]);
    assign p3_ready = !spare_valid;

    assign close_valid = close && done;
    assign close_tag   = tag;
    assign busy        = |lane_valid || close || spare_valid;

    // Macro ports
    always_comb begin
        for (int m = 0; m < 16; m++) begin
            logic from_drain;
            logic from_lane0;
            logic from_lane1;
            int   b;
            b          = m / MACROS_PER_BANK;
            from_drain = drain_macro[m];
            from_lane0 = go[0] && enable[0][b] && (MACROS_PER_BANK == 1 || m % MACROS_PER_BANK == int'(half[0][b]));
            from_lane1 = go[1] && enable[1][b] && (MACROS_PER_BANK == 1 || m % MACROS_PER_BANK == int'(half[1][b]));

            request_valid[m]     = from_drain || from_lane0 || from_lane1;
            request_clear[m]     = from_drain;
            request_address[m]   = ({7{from_drain}} & drain_address)
                                 | ({7{from_lane0}} & address[0][b])
                                 | ({7{from_lane1}} & address[1][b]);
            request_positive[m]  = (from_lane0 & positive[0]) | (from_lane1 & positive[1]);
            request_bin[m]       = ({2{from_lane0}} & first_bin[0]) | ({2{from_lane1}} & first_bin[1]);
            request_cell_half[m] = (from_lane0 & cell_half[0][b]) | (from_lane1 & cell_half[1][b]);
            request_weight0[m]   = ({4{from_lane0}} & weight0[0][b]) | ({4{from_lane1}} & weight0[1][b]);
            request_weight1[m]   = ({4{from_lane0}} & weight1[0][b]) | ({4{from_lane1}} & weight1[1][b]);
        end
    end

    // ========================================================================
    // Stage and spare registers
    // ========================================================================

    // The spare entry takes a transfer while the stage waits, so the ready
    // seen by slot lookup comes straight from a register.
    assign incoming = {lane_keep, bank_enable, bank_half, bank_address, bank_cell_half,
                       bank_weight0, bank_weight1, lane_positive, lane_first_bin, p2_close, p2_tag};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            spare_valid <= 1'b0;
        end else if (done) begin
            spare_valid <= 1'b0;
        end else if (p2_advance) begin
            spare_valid <= 1'b1;
        end
    end

    // The spare is written on every advance and used only when the stage
    // was busy, which keeps the grant logic out of its enable.
    always_ff @(posedge clk) begin
        if (p2_advance) begin
            spare <= incoming;
        end
    end

    logic                 load_stage;
    logic [WORD_BITS-1:0] source;
    logic [1:0]           source_lane_valid;
    logic                 source_close;
    logic [WORD_BITS-3:3] source_fields;

    assign load_stage = done && (spare_valid || p2_advance);
    assign source     = spare_valid ? spare : incoming;

    assign source_lane_valid = source[WORD_BITS-1 -: 2];
    assign source_fields     = source[WORD_BITS-3:3];
    assign source_close      = source[2];

    always_ff @(posedge clk) begin
        if (done) begin
            {enable, half, address, cell_half, weight0, weight1, positive, first_bin} <= source_fields;
            tag <= source[1:0];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lane_valid <= '0;
            close      <= 1'b0;
        end else if (done) begin
            lane_valid <= load_stage ? source_lane_valid : 2'b00;
            close      <= load_stage && source_close;
        end else begin
            lane_valid[0] <= lane_valid[0] && !go[0];
        end
    end

endmodule
