// ============================================================================
// vgb_drain_count.sv : DROPPED and TILES counters, idle status
// ============================================================================

module vgb_drain_count (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [4:0]  drop_step,
    input  logic        tile_step,
    output logic [31:0] drop_count,
    output logic [31:0] tile_count,

    // idle status
    input  logic        core_ready,
    input  logic        columns_idle,
    input  logic [3:0]  west_busy,
    output logic        idle
);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            drop_count <= '0;
            tile_count <= '0;
        end else begin
            drop_count <= drop_count + 32'(drop_step);
            tile_count <= tile_count + {31'b0, tile_step};
        end
    end

    // The column flags arrive up to four registers late, so a word moving
    // east can be unseen for a few cycles. Eight quiet cycles cover that.
    logic       idle_now;
    logic [7:0] quiet;

    assign idle_now = core_ready & columns_idle & ~(|west_busy);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            quiet <= '0;
            idle  <= 1'b0;
        end else begin
            quiet <= {quiet[6:0], idle_now};
            idle  <= idle_now & (&quiet);
        end
    end

endmodule
