// ============================================================================
// vgb_merge_pack.sv : drain beat packer and voxel stream output
// ============================================================================

module vgb_merge_pack (
    input  logic                clk,
    input  logic                rst_n,

    // merged drain stream
    input  logic                in_valid,
    output logic                in_ready,
    input  logic [142:0]        in_beat,

    // voxel stream
    output logic                vox_tvalid_q,
    input  logic                m_vox_tready,
    output logic [255:0]        m_vox_tdata,
    output logic                m_vox_tlast,
    output logic [23:0]         m_vox_tuser,

    // status toward the west end
    output logic                retire,
    output logic                tile_sent,
    output logic                idle
);

    localparam int VOX_BITS  = 256 + 1 + 24;

    // ------------------------------------------------------------------------
    // Input beat fields
    // ------------------------------------------------------------------------

    logic [127:0] beat_data;
    logic [5:0]   beat_tile_x;
    logic [4:0]   beat_tile_y;
    logic         beat_last;
    logic         beat_end;

    assign beat_data   = in_beat[127:0];
    assign beat_tile_x = in_beat[133:128];
    assign beat_tile_y = in_beat[138:134];
    assign beat_last   = in_beat[139];
    assign beat_end    = in_beat[140];

    // the window tag is not needed once the merge has ordered the windows
    logic unused_tag;

    assign unused_tag = &{1'b0, in_beat[142:141]};

    // ------------------------------------------------------------------------
    // Pairing of partition beats
    // ------------------------------------------------------------------------

    logic               half_valid;
    logic [127:0]       half_data;
    logic [5:0]         half_tile_x;
    logic [4:0]         half_tile_y;
    logic [7:0]         window_number;
    logic               pack_ready;
    logic               pack_valid;
    logic [VOX_BITS-1:0] pack_word;
    logic               take;

    // An end mark arrives between tiles, with no half beat held, and goes
    // out alone as one beat with TLAST and TUSER bit 15 set.
    assign in_ready   = (~half_valid & ~beat_end) | pack_ready;
    assign take       = in_valid & in_ready;
    assign pack_valid = in_valid & (half_valid | beat_end);
    assign pack_word  = beat_end ? {window_number, 1'b1, 15'b0, 1'b1, 256'b0} : {
        window_number,
        5'b0,
        half_tile_y,
        half_tile_x,
        beat_last,
        beat_data,
        half_data
    };

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            half_valid <= 1'b0;
        end else if (take && !beat_end) begin
            half_valid <= ~half_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (take && !beat_end && !half_valid) begin
            half_data   <= beat_data;
            half_tile_x <= beat_tile_x;
            half_tile_y <= beat_tile_y;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            window_number <= '0;
            retire        <= 1'b0;
        end else begin
            window_number <= window_number + {7'b0, take & beat_end};
            retire        <= take & beat_end;
        end
    end

    // ------------------------------------------------------------------------
    // Output stage
    // ------------------------------------------------------------------------

    logic [VOX_BITS-1:0] vox_word;

    // Port data is cleared on reset, so the stream fields are never unknown.
    vgb_skid #(
        .WIDTH      (VOX_BITS),
        .CLEAR_DATA (1'b1)
    ) u_out_skid (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (pack_valid),
        .in_ready  (pack_ready),
        .in_data   (pack_word),
        .out_valid (vox_tvalid_q),
        .out_ready (m_vox_tready),
        .out_data  (vox_word)
    );

    assign m_vox_tdata = vox_word[255:0];
    assign m_vox_tlast = vox_word[256];
    assign m_vox_tuser = vox_word[280:257];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tile_sent <= 1'b0;
        end else begin
            tile_sent <= vox_tvalid_q & m_vox_tready & m_vox_tlast & ~m_vox_tuser[15];
        end
    end

    assign idle = ~half_valid & ~vox_tvalid_q;

endmodule
