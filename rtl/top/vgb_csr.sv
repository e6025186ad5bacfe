// ============================================================================
// vgb_csr.sv : AXI4-Lite register slave on csr_clk
// ============================================================================

module vgb_csr (
    input  logic        csr_clk,
    input  logic        rst_n,

    // AXI4-Lite
    input  logic [11:0] s_csr_awaddr,
    input  logic        s_csr_awvalid,
    output logic        csr_awready_q,
    input  logic [31:0] s_csr_wdata,
    input  logic [3:0]  s_csr_wstrb,
    input  logic        s_csr_wvalid,
    output logic        csr_wready_q,
    output logic [1:0]  s_csr_bresp,
    output logic        csr_bvalid_q,
    input  logic        s_csr_bready,
    input  logic [11:0] s_csr_araddr,
    input  logic        s_csr_arvalid,
    output logic        csr_arready_q,
    output logic [31:0] s_csr_rdata,
    output logic [1:0]  s_csr_rresp,
    output logic        csr_rvalid_q,
    input  logic        s_csr_rready,

    // committed configuration
    output logic        cfg_spill,
    output logic [10:0] cfg_crop_x,
    output logic [10:0] cfg_crop_y,
    output logic [8:0]  cfg_scale,
    output logic [13:0] cfg_window,
    output logic [18:0] cfg_rate,
    output logic        cfg_pending,
    output logic        cfg_busy,
    input  logic        cfg_taken,

    // core status, read on core_clk registers
    input  logic        core_ready,
    input  logic        core_idle,
    input  logic        time_valid,
    input  logic [13:0] active_window,
    input  logic [31:0] event_count,
    input  logic [31:0] time_word_count,
    input  logic [31:0] other_word_count,
    input  logic [31:0] no_time_count,
    input  logic [31:0] off_grid_count,
    input  logic [31:0] drop_count,
    input  logic [31:0] window_count,
    input  logic [31:0] tile_count
);

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------

    localparam logic [9:0]  ADDR_ID            = 10'h000;
    localparam logic [9:0]  ADDR_CTRL          = 10'h001;
    localparam logic [9:0]  ADDR_STATUS        = 10'h002;
    localparam logic [9:0]  ADDR_CROP_X        = 10'h004;
    localparam logic [9:0]  ADDR_CROP_Y        = 10'h005;
    localparam logic [9:0]  ADDR_SCALE         = 10'h006;
    localparam logic [9:0]  ADDR_WINDOW_US     = 10'h007;
    localparam logic [9:0]  ADDR_ACTIVE_WINDOW = 10'h008;
    localparam logic [9:0]  ADDR_EVENTS        = 10'h010;
    localparam logic [9:0]  ADDR_TIME_WORDS    = 10'h011;
    localparam logic [9:0]  ADDR_OTHER_WORDS   = 10'h012;
    localparam logic [9:0]  ADDR_NO_TIME       = 10'h013;
    localparam logic [9:0]  ADDR_OFF_GRID      = 10'h014;
    localparam logic [9:0]  ADDR_DROPPED       = 10'h015;
    localparam logic [9:0]  ADDR_WINDOWS       = 10'h016;
    localparam logic [9:0]  ADDR_TILES         = 10'h017;

    localparam logic [31:0] BLOCK_ID           = 32'h5647_4201;
    localparam logic [13:0] WINDOW_MIN         = 14'd100;
    localparam logic [13:0] WINDOW_MAX         = 14'd10000;
    localparam logic [13:0] WINDOW_DEFAULT     = 14'd1000;
    localparam logic [8:0]  SCALE_DEFAULT      = 9'd128;
    localparam logic [18:0] RATE_DEFAULT       = 19'd50331;

    // ------------------------------------------------------------------------
    // Address and data holding
    // ------------------------------------------------------------------------

    logic        aw_full;
    logic [9:0]  aw_addr;
    logic        w_full;
    logic [31:0] w_data;
    logic [3:0]  w_strb;
    logic        ar_full;
    logic [9:0]  ar_addr;
    logic        write_go;
    logic        read_go;

    // address bits [1:0] are ignored
    logic unused_address;

    assign unused_address = &{1'b0, s_csr_awaddr[1:0], s_csr_araddr[1:0]};

    assign csr_awready_q = ~aw_full;
    assign csr_wready_q  = ~w_full;
    assign csr_arready_q = ~ar_full;

    // A read waits while a write is ready, so a read offered together with
    // a write sees the written value.
    assign write_go = aw_full & w_full & (~csr_bvalid_q | s_csr_bready);
    assign read_go  = ar_full & ~(aw_full & w_full) & (~csr_rvalid_q | s_csr_rready);

    always_ff @(posedge csr_clk) begin
        if (!rst_n) begin
            aw_full <= 1'b0;
            w_full  <= 1'b0;
            ar_full <= 1'b0;
        end else begin
            aw_full <= (aw_full & ~write_go) | (s_csr_awvalid & ~aw_full);
            w_full  <= (w_full & ~write_go) | (s_csr_wvalid & ~w_full);
            ar_full <= (ar_full & ~read_go) | (s_csr_arvalid & ~ar_full);
        end
    end

    always_ff @(posedge csr_clk) begin
        if (!aw_full) begin
            aw_addr <= s_csr_awaddr[11:2];
        end
        if (!w_full) begin
            w_data <= s_csr_wdata;
            w_strb <= s_csr_wstrb;
        end
        if (!ar_full) begin
            ar_addr <= s_csr_araddr[11:2];
        end
    end

    // ------------------------------------------------------------------------
    // Write response
    // ------------------------------------------------------------------------

    logic write_ok;

    assign write_ok = w_strb == 4'hF;

    always_ff @(posedge csr_clk) begin
        if (!rst_n) begin
            csr_bvalid_q <= 1'b0;
            s_csr_bresp  <= 2'b00;
        end else if (write_go) begin
            csr_bvalid_q <= 1'b1;
            s_csr_bresp  <= write_ok ? 2'b00 : 2'b10;
        end else if (s_csr_bready) begin
            csr_bvalid_q <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Staged registers and commit
    // ------------------------------------------------------------------------

    logic        write_reg;
    logic        commit;
    logic [10:0] staged_crop_x;
    logic [10:0] staged_crop_y;
    logic [8:0]  staged_scale;
    logic [13:0] staged_window;
    logic [13:0] clamped_window;

    assign write_reg = write_go & write_ok;
    assign commit    = write_reg & (aw_addr == ADDR_CTRL) & w_data[8];

    always_comb begin
        if (w_data < 32'(WINDOW_MIN)) begin
            clamped_window = WINDOW_MIN;
        end else if (w_data > 32'(WINDOW_MAX)) begin
            clamped_window = WINDOW_MAX;
        end else begin
            clamped_window = w_data[13:0];
        end
    end

    always_ff @(posedge csr_clk) begin
        if (!rst_n) begin
            cfg_spill     <= 1'b1;
            staged_crop_x <= '0;
            staged_crop_y <= '0;
            staged_scale  <= SCALE_DEFAULT;
            staged_window <= WINDOW_DEFAULT;
        end else if (write_reg) begin
            case (aw_addr)
                ADDR_CTRL:      cfg_spill     <= w_data[0];
                ADDR_CROP_X:    staged_crop_x <= w_data[10:0];
                ADDR_CROP_Y:    staged_crop_y <= w_data[10:0];
                ADDR_SCALE:     staged_scale  <= w_data[8:0];
                ADDR_WINDOW_US: staged_window <= clamped_window;
                default:        ;
            endcase
        end
    end

    always_ff @(posedge csr_clk) begin
        if (!rst_n) begin
            cfg_crop_x <= '0;
            cfg_crop_y <= '0;
            cfg_scale  <= SCALE_DEFAULT;
            cfg_window <= WINDOW_DEFAULT;
        end else if (commit) begin
            cfg_crop_x <= staged_crop_x;
            cfg_crop_y <= staged_crop_y;
            cfg_scale  <= staged_scale;
            cfg_window <= staged_window;
        end
    end

    // A take seen while the divider runs belongs to an older commit, so it
    // leaves the flag set.
    always_ff @(posedge csr_clk) begin
        if (!rst_n) begin
            cfg_pending <= 1'b0;
        end else if (commit) begin
            cfg_pending <= 1'b1;
        end else if (cfg_taken && !cfg_busy) begin
            cfg_pending <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Rate divider: R = (48 << 20) / WINDOW_US, one quotient bit a cycle
    // ------------------------------------------------------------------------

    logic [4:0]  divide_step;
    logic [13:0] remainder;
    logic [17:0] quotient;
    logic [14:0] trial;
    logic        trial_fits;
    logic        numerator_bit;

    // 48 << 20 is binary 11 followed by 24 zeros
    assign numerator_bit = divide_step < 5'd2;
    assign trial         = {remainder, numerator_bit};
    assign trial_fits = trial >= {1'b0, cfg_window};

    always_ff @(posedge csr_clk) begin
        if (!rst_n) begin
            cfg_busy    <= 1'b0;
            cfg_rate    <= RATE_DEFAULT;
            divide_step <= '0;
            remainder   <= '0;
            quotient    <= '0;
        end else if (commit) begin
            cfg_busy    <= 1'b1;
            divide_step <= '0;
            remainder   <= '0;
            quotient    <= '0;
        end else if (cfg_busy) begin
            remainder   <= trial_fits ? 14'(trial - {1'b0, cfg_window}) : trial[13:0];
            quotient    <= {quotient[16:0], trial_fits};
            divide_step <= divide_step + 5'd1;
            if (divide_step == 5'd25) begin
                cfg_busy <= 1'b0;
                cfg_rate <= {quotient, trial_fits};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    logic [31:0] read_value;

    always_comb begin
        case (ar_addr)
            ADDR_ID:            read_value = BLOCK_ID;
            ADDR_CTRL:          read_value = {31'b0, cfg_spill};
            ADDR_STATUS:        read_value = {28'b0, core_idle, core_ready, time_valid, cfg_pending};
            ADDR_CROP_X:        read_value = {21'b0, staged_crop_x};
            ADDR_CROP_Y:        read_value = {21'b0, staged_crop_y};
            ADDR_SCALE:         read_value = {23'b0, staged_scale};
            ADDR_WINDOW_US:     read_value = {18'b0, staged_window};
            ADDR_ACTIVE_WINDOW: read_value = {18'b0, active_window};
            ADDR_EVENTS:        read_value = event_count;
            ADDR_TIME_WORDS:    read_value = time_word_count;
            ADDR_OTHER_WORDS:   read_value = other_word_count;
            ADDR_NO_TIME:       read_value = no_time_count;
            ADDR_OFF_GRID:      read_value = off_grid_count;
            ADDR_DROPPED:       read_value = drop_count;
            ADDR_WINDOWS:       read_value = window_count;
            ADDR_TILES:         read_value = tile_count;
            default:            read_value = 32'b0;
        endcase
    end

    assign s_csr_rresp = 2'b00;

    always_ff @(posedge csr_clk) begin
        if (!rst_n) begin
            csr_rvalid_q <= 1'b0;
            s_csr_rdata  <= '0;
        end else if (read_go) begin
            csr_rvalid_q <= 1'b1;
            s_csr_rdata  <= read_value;
        end else if (s_csr_rready) begin
            csr_rvalid_q <= 1'b0;
        end
    end

endmodule
