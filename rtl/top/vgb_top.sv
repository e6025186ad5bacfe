// ============================================================================
// vgb_top.sv : voxel-grid binner top with eight partitions
// ============================================================================

module vgb_top (
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         csr_rst_n,

    // event stream
    input  logic [63:0]  s_evt_tdata,
    input  logic         s_evt_tvalid,
    output logic         s_evt_tready,

    // voxel stream
    output logic [255:0] m_vox_tdata,
    output logic         m_vox_tvalid,
    input  logic         m_vox_tready,
    output logic         m_vox_tlast,
    output logic [23:0]  m_vox_tuser,

    // registers
    output logic         csr_clk_out,
    input  logic [11:0]  s_csr_awaddr,
    input  logic         s_csr_awvalid,
    output logic         s_csr_awready,
    input  logic [31:0]  s_csr_wdata,
    input  logic [3:0]   s_csr_wstrb,
    input  logic         s_csr_wvalid,
    output logic         s_csr_wready,
    output logic [1:0]   s_csr_bresp,
    output logic         s_csr_bvalid,
    input  logic         s_csr_bready,
    input  logic [11:0]  s_csr_araddr,
    input  logic         s_csr_arvalid,
    output logic         s_csr_arready,
    output logic [31:0]  s_csr_rdata,
    output logic [1:0]   s_csr_rresp,
    output logic         s_csr_rvalid,
    input  logic         s_csr_rready,

    // scan
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [35:0]  scan_in,
    output logic [35:0]  scan_out
);

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    logic       csr_clk;
    logic       core_rst_q_n;
    logic [3:0] column_rst_n;
    logic       csr_rst_q_n;
    logic       core_ready;
    logic       evt_tready_q;
    logic       vox_tvalid_q;
    logic       csr_awready_q;
    logic       csr_wready_q;
    logic       csr_arready_q;
    logic       csr_bvalid_q;
    logic       csr_rvalid_q;
    logic [7:0] part_ev_ready;

    vgb_clk_rst u_clk_rst (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .csr_rst_n     (csr_rst_n),
        .test_mode     (test_mode),
        .csr_clk       (csr_clk),
        .core_rst_q_n  (core_rst_q_n),
        .column_rst_n  (column_rst_n),
        .csr_rst_q_n   (csr_rst_q_n),
        .part_ready    (part_ev_ready),
        .core_ready    (core_ready),
        .evt_tready_q  (evt_tready_q),
        .vox_tvalid_q  (vox_tvalid_q),
        .csr_awready_q (csr_awready_q),
        .csr_wready_q  (csr_wready_q),
        .csr_arready_q (csr_arready_q),
        .csr_bvalid_q  (csr_bvalid_q),
        .csr_rvalid_q  (csr_rvalid_q),
        .s_evt_tready  (s_evt_tready),
        .m_vox_tvalid  (m_vox_tvalid),
        .s_csr_awready (s_csr_awready),
        .s_csr_wready  (s_csr_wready),
        .s_csr_arready (s_csr_arready),
        .s_csr_bvalid  (s_csr_bvalid),
        .s_csr_rvalid  (s_csr_rvalid)
    );

    // The gated clock net drives the port directly, so csr_clk_out is a
    // generated clock of the gate output with no further cell in its path.
    assign csr_clk_out = csr_clk;

    // ========================================================================
    // Registers
    // ========================================================================

    logic        cfg_spill;
    logic [10:0] cfg_crop_x;
    logic [10:0] cfg_crop_y;
    logic [8:0]  cfg_scale;
    logic [13:0] cfg_window;
    logic [18:0] cfg_rate;
    logic        cfg_pending;
    logic        cfg_busy;
    logic        cfg_taken;
    logic        time_valid;
    logic [13:0] active_window;
    logic [31:0] event_count;
    logic [31:0] time_word_count;
    logic [31:0] other_word_count;
    logic [31:0] no_time_count;
    logic [31:0] off_grid_count;
    logic [31:0] drop_count;
    logic [31:0] window_count;
    logic [31:0] tile_count;
    logic        core_idle;

    vgb_csr u_csr (
        .csr_clk          (csr_clk),
        .rst_n            (csr_rst_q_n),
        .s_csr_awaddr     (s_csr_awaddr),
        .s_csr_awvalid    (s_csr_awvalid),
        .csr_awready_q    (csr_awready_q),
        .s_csr_wdata      (s_csr_wdata),
        .s_csr_wstrb      (s_csr_wstrb),
        .s_csr_wvalid     (s_csr_wvalid),
        .csr_wready_q     (csr_wready_q),
        .s_csr_bresp      (s_csr_bresp),
        .csr_bvalid_q     (csr_bvalid_q),
        .s_csr_bready     (s_csr_bready),
        .s_csr_araddr     (s_csr_araddr),
        .s_csr_arvalid    (s_csr_arvalid),
        .csr_arready_q    (csr_arready_q),
        .s_csr_rdata      (s_csr_rdata),
        .s_csr_rresp      (s_csr_rresp),
        .csr_rvalid_q     (csr_rvalid_q),
        .s_csr_rready     (s_csr_rready),
        .cfg_spill        (cfg_spill),
        .cfg_crop_x       (cfg_crop_x),
        .cfg_crop_y       (cfg_crop_y),
        .cfg_scale        (cfg_scale),
        .cfg_window       (cfg_window),
        .cfg_rate         (cfg_rate),
        .cfg_pending      (cfg_pending),
        .cfg_busy         (cfg_busy),
        .cfg_taken        (cfg_taken),
        .core_ready       (core_ready),
        .core_idle        (core_idle),
        .time_valid       (time_valid),
        .active_window    (active_window),
        .event_count      (event_count),
        .time_word_count  (time_word_count),
        .other_word_count (other_word_count),
        .no_time_count    (no_time_count),
        .off_grid_count   (off_grid_count),
        .drop_count       (drop_count),
        .window_count     (window_count),
        .tile_count       (tile_count)
    );

    // ========================================================================
    // Event path, west end
    // ========================================================================

    logic                advance;
    logic                dec_valid;
    logic                dec_ready;
    logic [1:0][1:0]     dec_kind;
    logic [1:0][33:0]    dec_time;
    logic [1:0]          dec_pol;
    logic [1:0][10:0]    dec_x;
    logic [1:0][10:0]    dec_y;
    logic [3:0]          west_busy;

    vgb_evt_in u_evt_in (
        .clk              (core_clk),
        .rst_n            (core_rst_q_n),
        .core_ready       (core_ready),
        .s_evt_tdata      (s_evt_tdata),
        .s_evt_tvalid     (s_evt_tvalid),
        .evt_tready_q     (evt_tready_q),
        .dec_valid        (dec_valid),
        .dec_ready        (dec_ready),
        .dec_kind         (dec_kind),
        .dec_time         (dec_time),
        .dec_pol          (dec_pol),
        .dec_x            (dec_x),
        .dec_y            (dec_y),
        .busy             (west_busy[0]),
        .time_valid       (time_valid),
        .event_count      (event_count),
        .time_word_count  (time_word_count),
        .other_word_count (other_word_count),
        .no_time_count    (no_time_count)
    );

    logic                retire;
    logic [1:0][10:0]    copy_crop_x;
    logic [1:0][10:0]    copy_crop_y;
    logic [1:0][8:0]     copy_scale;
    logic                timed_valid;
    logic [1:0]          timed_lane_valid;
    logic [1:0]          timed_pol;
    logic [1:0][10:0]    timed_x;
    logic [1:0][10:0]    timed_y;
    logic                timed_sel;
    logic [1:0][1:0]     timed_tb;
    logic [1:0][3:0]     timed_ft;
    logic                timed_close;
    logic [1:0]          timed_tag;

    vgb_window u_window (
        .clk            (core_clk),
        .rst_n          (core_rst_q_n),
        .advance        (advance),
        .dec_valid      (dec_valid),
        .dec_ready      (dec_ready),
        .dec_kind       (dec_kind),
        .dec_time       (dec_time),
        .dec_pol        (dec_pol),
        .dec_x          (dec_x),
        .dec_y          (dec_y),
        .cfg_crop_x     (cfg_crop_x),
        .cfg_crop_y     (cfg_crop_y),
        .cfg_scale      (cfg_scale),
        .cfg_window     (cfg_window),
        .cfg_rate       (cfg_rate),
        .cfg_pending    (cfg_pending),
        .cfg_busy       (cfg_busy),
        .cfg_taken      (cfg_taken),
        .retire         (retire),
        .copy_crop_x    (copy_crop_x),
        .copy_crop_y    (copy_crop_y),
        .copy_scale     (copy_scale),
        .out_valid      (timed_valid),
        .out_lane_valid (timed_lane_valid),
        .out_pol        (timed_pol),
        .out_x          (timed_x),
        .out_y          (timed_y),
        .out_sel        (timed_sel),
        .out_tb         (timed_tb),
        .out_ft         (timed_ft),
        .out_close      (timed_close),
        .out_tag        (timed_tag),
        .busy           (west_busy[1]),
        .active_window  (active_window),
        .window_count   (window_count)
    );

    logic                grid_valid;
    logic [1:0]          grid_lane_valid;
    logic [1:0]          grid_pol;
    logic [1:0][9:0]     grid_cx;
    logic [1:0][3:0]     grid_fx;
    logic [1:0][8:0]     grid_cy;
    logic [1:0][3:0]     grid_fy;
    logic [1:0][1:0]     grid_tb;
    logic [1:0][3:0]     grid_ft;
    logic                grid_close;
    logic [1:0]          grid_tag;

    vgb_crop_scale u_crop_scale (
        .clk            (core_clk),
        .rst_n          (core_rst_q_n),
        .advance        (advance),
        .copy_crop_x    (copy_crop_x),
        .copy_crop_y    (copy_crop_y),
        .copy_scale     (copy_scale),
        .in_valid       (timed_valid),
        .in_lane_valid  (timed_lane_valid),
        .in_pol         (timed_pol),
        .in_x           (timed_x),
        .in_y           (timed_y),
        .in_sel         (timed_sel),
        .in_tb          (timed_tb),
        .in_ft          (timed_ft),
        .in_close       (timed_close),
        .in_tag         (timed_tag),
        .out_valid      (grid_valid),
        .out_lane_valid (grid_lane_valid),
        .out_pol        (grid_pol),
        .out_cx         (grid_cx),
        .out_fx         (grid_fx),
        .out_cy         (grid_cy),
        .out_fy         (grid_fy),
        .out_tb         (grid_tb),
        .out_ft         (grid_ft),
        .out_close      (grid_close),
        .out_tag        (grid_tag),
        .busy           (west_busy[2]),
        .off_grid_count (off_grid_count)
    );

    // spine words: index c enters column c, index 4 leaves the east end
    logic [4:0]         spine_valid;
    logic [4:0]         spine_ready;
    logic [4:0][90:0]   spine_word;

    vgb_router u_router (
        .clk           (core_clk),
        .rst_n         (core_rst_q_n),
        .advance       (advance),
        .in_valid      (grid_valid),
        .in_lane_valid (grid_lane_valid),
        .in_pol        (grid_pol),
        .in_cx         (grid_cx),
        .in_fx         (grid_fx),
        .in_cy         (grid_cy),
        .in_fy         (grid_fy),
        .in_tb         (grid_tb),
        .in_ft         (grid_ft),
        .in_close      (grid_close),
        .in_tag        (grid_tag),
        .out_valid     (spine_valid[0]),
        .out_word      (spine_word[0])
    );

    // The west pipeline moves as one, on the registered ready of column 0.
    assign advance        = spine_ready[0];
    assign west_busy[3]   = spine_valid[0];
    assign spine_ready[4] = 1'b0;

    // ========================================================================
    // Partition columns
    // ========================================================================

    logic [7:0][1:0]        part_ev_valid;
    logic [7:0]             part_ev_close;
    logic [7:0][1:0]        part_ev_tag;
    logic [7:0][1:0][6:0]   part_ev_x;
    logic [7:0][1:0][8:0]   part_ev_y;
    logic [7:0][1:0][3:0]   part_ev_fx;
    logic [7:0][1:0][3:0]   part_ev_fy;
    logic [7:0][1:0][1:0]   part_ev_tb;
    logic [7:0][1:0][3:0]   part_ev_ft;
    logic [7:0][1:0]        part_ev_pol;
    logic [7:0][1:0][1:0]   part_ev_cm;
    logic [7:0]             part_dr_valid;
    logic [7:0]             part_dr_ready;
    logic [7:0][127:0]      part_dr_data;
    logic [7:0][2:0]        part_dr_tile_x;
    logic [7:0][4:0]        part_dr_tile_y;
    logic [7:0][1:0]        part_dr_tag;
    logic [7:0]             part_dr_last;
    logic [7:0]             part_dr_end;
    logic [7:0][1:0]        part_st_drop;
    logic [7:0]             part_st_idle;

    // drain beats: index c enters column c, index 4 leaves the east end
    logic [4:0]             merge_valid;
    logic [4:0]             merge_ready;
    logic [4:0][142:0]      merge_beat;

    // status toward the west: index c leaves column c, index 4 the packer
    logic [4:0]             retire_chain;
    logic [4:0]             tile_chain;
    logic [4:0][4:0]        drop_chain;
    logic [4:0]             idle_chain;
    logic [3:0]             spine_busy;

    for (genvar c = 0; c < 4; c++) begin : g_column

        vgb_spine_fwd #(
            .COLUMN (c)
        ) u_spine (
            .clk       (core_clk),
            .rst_n     (column_rst_n[c]),
            .in_valid  (spine_valid[c]),
            .in_ready  (spine_ready[c]),
            .in_word   (spine_word[c]),
            .out_valid (spine_valid[c+1]),
            .out_ready (spine_ready[c+1]),
            .out_word  (spine_word[c+1]),
            .ev_valid  (part_ev_valid[2*c+1:2*c]),
            .ev_close  (part_ev_close[2*c+1:2*c]),
            .ev_tag    (part_ev_tag[2*c+1:2*c]),
            .ev_x      (part_ev_x[2*c+1:2*c]),
            .ev_y      (part_ev_y[2*c+1:2*c]),
            .ev_fx     (part_ev_fx[2*c+1:2*c]),
            .ev_fy     (part_ev_fy[2*c+1:2*c]),
            .ev_tb     (part_ev_tb[2*c+1:2*c]),
            .ev_ft     (part_ev_ft[2*c+1:2*c]),
            .ev_pol    (part_ev_pol[2*c+1:2*c]),
            .ev_cm     (part_ev_cm[2*c+1:2*c]),
            .ev_ready  (part_ev_ready[2*c+1:2*c]),
            .busy      (spine_busy[c])
        );

        vgb_merge #(
            .COLUMN (c)
        ) u_merge (
            .clk        (core_clk),
            .rst_n      (column_rst_n[c]),
            .up_valid   (merge_valid[c]),
            .up_ready   (merge_ready[c]),
            .up_beat    (merge_beat[c]),
            .out_valid  (merge_valid[c+1]),
            .out_ready  (merge_ready[c+1]),
            .out_beat   (merge_beat[c+1]),
            .dr_valid   (part_dr_valid[2*c+1:2*c]),
            .dr_ready   (part_dr_ready[2*c+1:2*c]),
            .dr_data    (part_dr_data[2*c+1:2*c]),
            .dr_tile_x  (part_dr_tile_x[2*c+1:2*c]),
            .dr_tile_y  (part_dr_tile_y[2*c+1:2*c]),
            .dr_tag     (part_dr_tag[2*c+1:2*c]),
            .dr_last    (part_dr_last[2*c+1:2*c]),
            .dr_end     (part_dr_end[2*c+1:2*c]),
            .st_drop    (part_st_drop[2*c+1:2*c]),
            .st_idle    (part_st_idle[2*c+1:2*c]),
            .spine_busy (spine_busy[c]),
            .retire_in  (retire_chain[c+1]),
            .tile_in    (tile_chain[c+1]),
            .drop_in    (drop_chain[c+1]),
            .idle_in    (idle_chain[c+1]),
            .retire_out (retire_chain[c]),
            .tile_out   (tile_chain[c]),
            .drop_out   (drop_chain[c]),
            .idle_out   (idle_chain[c])
        );

    end

    assign merge_valid[0] = 1'b0;
    assign merge_beat[0]  = '0;
    assign retire         = retire_chain[0];
    assign drop_chain[4]  = '0;

    // ========================================================================
    // Partitions
    // ========================================================================

    vgb_part u_part0 (
        .core_clk   (core_clk),
        .core_rst_n (column_rst_n[0]),
        .ev_valid   (part_ev_valid[0]),
        .ev_close   (part_ev_close[0]),
        .ev_tag     (part_ev_tag[0]),
        .ev_x       (part_ev_x[0]),
        .ev_y       (part_ev_y[0]),
        .ev_fx      (part_ev_fx[0]),
        .ev_fy      (part_ev_fy[0]),
        .ev_tb      (part_ev_tb[0]),
        .ev_ft      (part_ev_ft[0]),
        .ev_pol     (part_ev_pol[0]),
        .ev_cm      (part_ev_cm[0]),
        .ev_ready   (part_ev_ready[0]),
        .dr_valid   (part_dr_valid[0]),
        .dr_ready   (part_dr_ready[0]),
        .dr_data    (part_dr_data[0]),
        .dr_tile_x  (part_dr_tile_x[0]),
        .dr_tile_y  (part_dr_tile_y[0]),
        .dr_tag     (part_dr_tag[0]),
        .dr_last    (part_dr_last[0]),
        .dr_end     (part_dr_end[0]),
        .st_drop    (part_st_drop[0]),
        .st_idle    (part_st_idle[0]),
        .cfg_spill  (cfg_spill),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[7:4]),
        .scan_out   (scan_out[7:4])
    );

    vgb_part u_part1 (
        .core_clk   (core_clk),
        .core_rst_n (column_rst_n[0]),
        .ev_valid   (part_ev_valid[1]),
        .ev_close   (part_ev_close[1]),
        .ev_tag     (part_ev_tag[1]),
        .ev_x       (part_ev_x[1]),
        .ev_y       (part_ev_y[1]),
        .ev_fx      (part_ev_fx[1]),
        .ev_fy      (part_ev_fy[1]),
        .ev_tb      (part_ev_tb[1]),
        .ev_ft      (part_ev_ft[1]),
        .ev_pol     (part_ev_pol[1]),
        .ev_cm      (part_ev_cm[1]),
        .ev_ready   (part_ev_ready[1]),
        .dr_valid   (part_dr_valid[1]),
        .dr_ready   (part_dr_ready[1]),
        .dr_data    (part_dr_data[1]),
        .dr_tile_x  (part_dr_tile_x[1]),
        .dr_tile_y  (part_dr_tile_y[1]),
        .dr_tag     (part_dr_tag[1]),
        .dr_last    (part_dr_last[1]),
        .dr_end     (part_dr_end[1]),
        .st_drop    (part_st_drop[1]),
        .st_idle    (part_st_idle[1]),
        .cfg_spill  (cfg_spill),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[11:8]),
        .scan_out   (scan_out[11:8])
    );

    vgb_part u_part2 (
        .core_clk   (core_clk),
        .core_rst_n (column_rst_n[1]),
        .ev_valid   (part_ev_valid[2]),
        .ev_close   (part_ev_close[2]),
        .ev_tag     (part_ev_tag[2]),
        .ev_x       (part_ev_x[2]),
        .ev_y       (part_ev_y[2]),
        .ev_fx      (part_ev_fx[2]),
        .ev_fy      (part_ev_fy[2]),
        .ev_tb      (part_ev_tb[2]),
        .ev_ft      (part_ev_ft[2]),
        .ev_pol     (part_ev_pol[2]),
        .ev_cm      (part_ev_cm[2]),
        .ev_ready   (part_ev_ready[2]),
        .dr_valid   (part_dr_valid[2]),
        .dr_ready   (part_dr_ready[2]),
        .dr_data    (part_dr_data[2]),
        .dr_tile_x  (part_dr_tile_x[2]),
        .dr_tile_y  (part_dr_tile_y[2]),
        .dr_tag     (part_dr_tag[2]),
        .dr_last    (part_dr_last[2]),
        .dr_end     (part_dr_end[2]),
        .st_drop    (part_st_drop[2]),
        .st_idle    (part_st_idle[2]),
        .cfg_spill  (cfg_spill),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[15:12]),
        .scan_out   (scan_out[15:12])
    );

    vgb_part u_part3 (
        .core_clk   (core_clk),
        .core_rst_n (column_rst_n[1]),
        .ev_valid   (part_ev_valid[3]),
        .ev_close   (part_ev_close[3]),
        .ev_tag     (part_ev_tag[3]),
        .ev_x       (part_ev_x[3]),
        .ev_y       (part_ev_y[3]),
        .ev_fx      (part_ev_fx[3]),
        .ev_fy      (part_ev_fy[3]),
        .ev_tb      (part_ev_tb[3]),
        .ev_ft      (part_ev_ft[3]),
        .ev_pol     (part_ev_pol[3]),
        .ev_cm      (part_ev_cm[3]),
        .ev_ready   (part_ev_ready[3]),
        .dr_valid   (part_dr_valid[3]),
        .dr_ready   (part_dr_ready[3]),
        .dr_data    (part_dr_data[3]),
        .dr_tile_x  (part_dr_tile_x[3]),
        .dr_tile_y  (part_dr_tile_y[3]),
        .dr_tag     (part_dr_tag[3]),
        .dr_last    (part_dr_last[3]),
        .dr_end     (part_dr_end[3]),
        .st_drop    (part_st_drop[3]),
        .st_idle    (part_st_idle[3]),
        .cfg_spill  (cfg_spill),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[19:16]),
        .scan_out   (scan_out[19:16])
    );

    vgb_part u_part4 (
        .core_clk   (core_clk),
        .core_rst_n (column_rst_n[2]),
        .ev_valid   (part_ev_valid[4]),
        .ev_close   (part_ev_close[4]),
        .ev_tag     (part_ev_tag[4]),
        .ev_x       (part_ev_x[4]),
        .ev_y       (part_ev_y[4]),
        .ev_fx      (part_ev_fx[4]),
        .ev_fy      (part_ev_fy[4]),
        .ev_tb      (part_ev_tb[4]),
        .ev_ft      (part_ev_ft[4]),
        .ev_pol     (part_ev_pol[4]),
        .ev_cm      (part_ev_cm[4]),
        .ev_ready   (part_ev_ready[4]),
        .dr_valid   (part_dr_valid[4]),
        .dr_ready   (part_dr_ready[4]),
        .dr_data    (part_dr_data[4]),
        .dr_tile_x  (part_dr_tile_x[4]),
        .dr_tile_y  (part_dr_tile_y[4]),
        .dr_tag     (part_dr_tag[4]),
        .dr_last    (part_dr_last[4]),
        .dr_end     (part_dr_end[4]),
        .st_drop    (part_st_drop[4]),
        .st_idle    (part_st_idle[4]),
        .cfg_spill  (cfg_spill),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[23:20]),
        .scan_out   (scan_out[23:20])
    );

    vgb_part u_part5 (
        .core_clk   (core_clk),
        .core_rst_n (column_rst_n[2]),
        .ev_valid   (part_ev_valid[5]),
        .ev_close   (part_ev_close[5]),
        .ev_tag     (part_ev_tag[5]),
        .ev_x       (part_ev_x[5]),
        .ev_y       (part_ev_y[5]),
        .ev_fx      (part_ev_fx[5]),
        .ev_fy      (part_ev_fy[5]),
        .ev_tb      (part_ev_tb[5]),
        .ev_ft      (part_ev_ft[5]),
        .ev_pol     (part_ev_pol[5]),
        .ev_cm      (part_ev_cm[5]),
        .ev_ready   (part_ev_ready[5]),
        .dr_valid   (part_dr_valid[5]),
        .dr_ready   (part_dr_ready[5]),
        .dr_data    (part_dr_data[5]),
        .dr_tile_x  (part_dr_tile_x[5]),
        .dr_tile_y  (part_dr_tile_y[5]),
        .dr_tag     (part_dr_tag[5]),
        .dr_last    (part_dr_last[5]),
        .dr_end     (part_dr_end[5]),
        .st_drop    (part_st_drop[5]),
        .st_idle    (part_st_idle[5]),
        .cfg_spill  (cfg_spill),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[27:24]),
        .scan_out   (scan_out[27:24])
    );

    vgb_part u_part6 (
        .core_clk   (core_clk),
        .core_rst_n (column_rst_n[3]),
        .ev_valid   (part_ev_valid[6]),
        .ev_close   (part_ev_close[6]),
        .ev_tag     (part_ev_tag[6]),
        .ev_x       (part_ev_x[6]),
        .ev_y       (part_ev_y[6]),
        .ev_fx      (part_ev_fx[6]),
        .ev_fy      (part_ev_fy[6]),
        .ev_tb      (part_ev_tb[6]),
        .ev_ft      (part_ev_ft[6]),
        .ev_pol     (part_ev_pol[6]),
        .ev_cm      (part_ev_cm[6]),
        .ev_ready   (part_ev_ready[6]),
        .dr_valid   (part_dr_valid[6]),
        .dr_ready   (part_dr_ready[6]),
        .dr_data    (part_dr_data[6]),
        .dr_tile_x  (part_dr_tile_x[6]),
        .dr_tile_y  (part_dr_tile_y[6]),
        .dr_tag     (part_dr_tag[6]),
        .dr_last    (part_dr_last[6]),
        .dr_end     (part_dr_end[6]),
        .st_drop    (part_st_drop[6]),
        .st_idle    (part_st_idle[6]),
        .cfg_spill  (cfg_spill),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[31:28]),
        .scan_out   (scan_out[31:28])
    );

    vgb_part u_part7 (
        .core_clk   (core_clk),
        .core_rst_n (column_rst_n[3]),
        .ev_valid   (part_ev_valid[7]),
        .ev_close   (part_ev_close[7]),
        .ev_tag     (part_ev_tag[7]),
        .ev_x       (part_ev_x[7]),
        .ev_y       (part_ev_y[7]),
        .ev_fx      (part_ev_fx[7]),
        .ev_fy      (part_ev_fy[7]),
        .ev_tb      (part_ev_tb[7]),
        .ev_ft      (part_ev_ft[7]),
        .ev_pol     (part_ev_pol[7]),
        .ev_cm      (part_ev_cm[7]),
        .ev_ready   (part_ev_ready[7]),
        .dr_valid   (part_dr_valid[7]),
        .dr_ready   (part_dr_ready[7]),
        .dr_data    (part_dr_data[7]),
        .dr_tile_x  (part_dr_tile_x[7]),
        .dr_tile_y  (part_dr_tile_y[7]),
        .dr_tag     (part_dr_tag[7]),
        .dr_last    (part_dr_last[7]),
        .dr_end     (part_dr_end[7]),
        .st_drop    (part_st_drop[7]),
        .st_idle    (part_st_idle[7]),
        .cfg_spill  (cfg_spill),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[35:32]),
        .scan_out   (scan_out[35:32])
    );

    // ========================================================================
    // Voxel stream, east end
    // ========================================================================

    vgb_merge_pack u_pack (
        .clk          (core_clk),
        .rst_n        (column_rst_n[3]),
        .in_valid     (merge_valid[4]),
        .in_ready     (merge_ready[4]),
        .in_beat      (merge_beat[4]),
        .vox_tvalid_q (vox_tvalid_q),
        .m_vox_tready (m_vox_tready),
        .m_vox_tdata  (m_vox_tdata),
        .m_vox_tlast  (m_vox_tlast),
        .m_vox_tuser  (m_vox_tuser),
        .retire       (retire_chain[4]),
        .tile_sent    (tile_chain[4]),
        .idle         (idle_chain[4])
    );

    vgb_drain_count u_drain_count (
        .clk          (core_clk),
        .rst_n        (core_rst_q_n),
        .drop_step    (drop_chain[0]),
        .tile_step    (tile_chain[0]),
        .drop_count   (drop_count),
        .tile_count   (tile_count),
        .core_ready   (core_ready),
        .columns_idle (idle_chain[0]),
        .west_busy    (west_busy),
        .idle         (core_idle)
    );

    // the top's own four chains are stitched after synthesis
    assign scan_out[3:0] = 4'b0;

    // no consumer at this level: the top's scan inputs, the spine's east
    // end and column 0's western input
    logic unused_top;

    assign unused_top = &{
        1'b0,
        scan_in[3:0],
        spine_valid[4],
        spine_word[4],
        merge_ready[0]
    };

endmodule
