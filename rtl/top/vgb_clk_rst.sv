// ============================================================================
// vgb_clk_rst.sv : csr clock divider, reset synchronizers, port gating
// ============================================================================

module vgb_clk_rst (
    input  logic       core_clk,
    input  logic       core_rst_n,
    input  logic       csr_rst_n,
    input  logic       test_mode,

    // clocks and resets
    output logic       csr_clk,
    output logic       core_rst_q_n,
    output logic [3:0] column_rst_n,
    output logic       csr_rst_q_n,

    // partition init sweep done
    input  logic [7:0] part_ready,
    output logic       core_ready,

    // port handshake gating
    input  logic       evt_tready_q,
    input  logic       vox_tvalid_q,
    input  logic       csr_awready_q,
    input  logic       csr_wready_q,
    input  logic       csr_arready_q,
    input  logic       csr_bvalid_q,
    input  logic       csr_rvalid_q,
    output logic       s_evt_tready,
    output logic       m_vox_tvalid,
    output logic       s_csr_awready,
    output logic       s_csr_wready,
    output logic       s_csr_arready,
    output logic       s_csr_bvalid,
    output logic       s_csr_rvalid
);

    // ------------------------------------------------------------------------
    // csr_clk divider
    // ------------------------------------------------------------------------

    logic divider_rst_n;
    logic divider_rst_sync_n;
    logic csr_phase;

    // The divider stops only while both resets are asserted, so a reset of
    // one domain alone leaves csr_clk running. Its release is retimed on
    // core_clk, and the flop itself resets synchronously.
    assign divider_rst_n = core_rst_n | csr_rst_n;

    vgb_sync #(
        .RESET_VALUE (1'b0)
    ) u_divider_rst_sync (
        .clk   (core_clk),
        .rst_n (divider_rst_n),
        .d     (1'b1),
        .q     (divider_rst_sync_n)
    );

    always_ff @(posedge core_clk) begin
        if (!divider_rst_sync_n) begin
            csr_phase <= 1'b0;
        end else begin
            csr_phase <= ~csr_phase;
        end
    end

    // test_mode opens the gate, so shift mode clocks the csr flops every edge
    vgb_clock_gate u_csr_gate (
        .clk         (core_clk),
        .enable      (csr_phase),
        .test_enable (test_mode),
        .gated_clk   (csr_clk)
    );

    // ------------------------------------------------------------------------
    // Reset synchronizers
    // ------------------------------------------------------------------------

    logic core_rst_sync_n;
    logic vox_rst_sync_n;
    logic csr_rst_sync_n;

    vgb_sync #(
        .RESET_VALUE (1'b0)
    ) u_core_rst_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (1'b1),
        .q     (core_rst_sync_n)
    );

    // The east port has its own copy, so its gating stays local
    vgb_sync #(
        .RESET_VALUE (1'b0)
    ) u_vox_rst_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (1'b1),
        .q     (vox_rst_sync_n)
    );

    vgb_sync #(
        .RESET_VALUE (1'b0)
    ) u_csr_rst_sync (
        .clk   (csr_clk),
        .rst_n (csr_rst_n),
        .d     (1'b1),
        .q     (csr_rst_sync_n)
    );

    // ------------------------------------------------------------------------
    // Registered synchronous resets
    // ------------------------------------------------------------------------

    always_ff @(posedge core_clk) begin
        core_rst_q_n <= core_rst_sync_n;
    end

    // one copy a partition column, placed beside the column
    always_ff @(posedge core_clk) begin
        column_rst_n <= {4{core_rst_q_n}};
    end

    always_ff @(posedge csr_clk) begin
        csr_rst_q_n <= csr_rst_sync_n;
    end

    // ------------------------------------------------------------------------
    // Core ready after the partitions' init sweep
    // ------------------------------------------------------------------------

    logic [7:0] ready_seen;

    always_ff @(posedge core_clk) begin
        if (!core_rst_q_n) begin
            ready_seen <= '0;
        end else begin
            ready_seen <= ready_seen | part_ready;
        end
    end

    always_ff @(posedge core_clk) begin
        core_ready <= core_rst_q_n & (&ready_seen);
    end

    // ------------------------------------------------------------------------
    // Port gating
    // ------------------------------------------------------------------------

    // The synchronizer output drops the handshakes as soon as a reset is
    // asserted. The registered copy holds them low until the synchronous
    // clear behind the port has ended.
    logic core_port_enable;
    logic vox_rst_q_n;
    logic vox_port_enable;
    logic csr_port_enable;

    always_ff @(posedge core_clk) begin
        vox_rst_q_n <= vox_rst_sync_n;
    end

    assign core_port_enable = core_rst_sync_n & core_rst_q_n;
    assign vox_port_enable  = vox_rst_sync_n & vox_rst_q_n;
    assign csr_port_enable  = csr_rst_sync_n & csr_rst_q_n;

    assign s_evt_tready  = evt_tready_q & core_port_enable;
    assign m_vox_tvalid  = vox_tvalid_q & vox_port_enable;
    assign s_csr_awready = csr_awready_q & csr_port_enable;
    assign s_csr_wready  = csr_wready_q & csr_port_enable;
    assign s_csr_arready = csr_arready_q & csr_port_enable;
    assign s_csr_bvalid  = csr_bvalid_q & csr_port_enable;
    assign s_csr_rvalid  = csr_rvalid_q & csr_port_enable;

endmodule
