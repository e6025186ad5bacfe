// ============================================================================
// vgb_crop_scale.sv : crop, scale and grid range check of two lanes
// ============================================================================

module vgb_crop_scale (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                advance,

    // configuration copies
    input  logic [1:0][10:0]    copy_crop_x,
    input  logic [1:0][10:0]    copy_crop_y,
    input  logic [1:0][8:0]     copy_scale,

    // timed lanes
    input  logic                in_valid,
    input  logic [1:0]          in_lane_valid,
    input  logic [1:0]          in_pol,
    input  logic [1:0][10:0]    in_x,
    input  logic [1:0][10:0]    in_y,
    input  logic                in_sel,
    input  logic [1:0][1:0]     in_tb,
    input  logic [1:0][3:0]     in_ft,
    input  logic                in_close,
    input  logic [1:0]          in_tag,

    // grid lanes
    output logic                out_valid,
    output logic [1:0]          out_lane_valid,
    output logic [1:0]          out_pol,
    output logic [1:0][9:0]     out_cx,
    output logic [1:0][3:0]     out_fx,
    output logic [1:0][8:0]     out_cy,
    output logic [1:0][3:0]     out_fy,
    output logic [1:0][1:0]     out_tb,
    output logic [1:0][3:0]     out_ft,
    output logic                out_close,
    output logic [1:0]          out_tag,

    // status and counters
    output logic                busy,
    output logic [31:0]         off_grid_count
);

    // ------------------------------------------------------------------------
    // Crop
    // ------------------------------------------------------------------------

    logic [1:0][11:0] offset_x;
    logic [1:0][11:0] offset_y;

    always_comb begin
        for (int i = 0; i < 2; i++) begin
            offset_x[i] = {1'b0, in_x[i]} - {1'b0, copy_crop_x[in_sel]};
            offset_y[i] = {1'b0, in_y[i]} - {1'b0, copy_crop_y[in_sel]};
        end
    end

    logic             c1_valid;
    logic [1:0]       c1_lane_valid;
    logic [1:0]       c1_pol;
    logic [1:0][1:0]  c1_tb;
    logic [1:0][3:0]  c1_ft;
    logic             c1_close;
    logic [1:0]       c1_tag;
    logic [1:0][10:0] c1_dx;
    logic [1:0][10:0] c1_dy;
    logic [1:0]       c1_below;
    logic [8:0]       c1_scale;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            c1_valid <= 1'b0;
        end else if (advance) begin
            c1_valid <= in_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            c1_lane_valid <= in_lane_valid;
            c1_pol        <= in_pol;
            c1_tb         <= in_tb;
            c1_ft         <= in_ft;
            c1_close      <= in_close;
            c1_tag        <= in_tag;
            c1_scale      <= copy_scale[in_sel];
            for (int i = 0; i < 2; i++) begin
                c1_dx[i]    <= offset_x[i][10:0];
                c1_dy[i]    <= offset_y[i][10:0];
                c1_below[i] <= offset_x[i][11] | offset_y[i][11];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Scale: partial products
    // ------------------------------------------------------------------------

    logic             c2_valid;
    logic [1:0]       c2_lane_valid;
    logic [1:0]       c2_pol;
    logic [1:0][1:0]  c2_tb;
    logic [1:0][3:0]  c2_ft;
    logic             c2_close;
    logic [1:0]       c2_tag;
    logic [1:0]       c2_below;
    logic [1:0][2:0][13:0] c2_x_product;
    logic [1:0][2:0][13:0] c2_y_product;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            c2_valid <= 1'b0;
        end else if (advance) begin
            c2_valid <= c1_valid;
        end
    end

    // SCALE is cut into 3-bit slices, so each product fits in one cycle.
    always_ff @(posedge clk) begin
        if (advance) begin
            c2_lane_valid <= c1_lane_valid;
            c2_pol        <= c1_pol;
            c2_tb         <= c1_tb;
            c2_ft         <= c1_ft;
            c2_close      <= c1_close;
            c2_tag        <= c1_tag;
            c2_below      <= c1_below;
            for (int i = 0; i < 2; i++) begin
                for (int k = 0; k < 3; k++) begin
                    c2_x_product[i][k] <= 14'(c1_dx[i]) * 14'(c1_scale[3*k +: 3]);
                    c2_y_product[i][k] <= 14'(c1_dy[i]) * 14'(c1_scale[3*k +: 3]);
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Scale: sum and grid range
    // ------------------------------------------------------------------------

    logic [1:0][19:0] scaled_x;
    logic [1:0][19:0] scaled_y;
    logic [1:0]       off_grid;
    logic [1:0]       on_grid;

    // scaled = offset * SCALE, so px = scaled >> 4 and cx = scaled >> 8
    always_comb begin
        for (int i = 0; i < 2; i++) begin
            scaled_x[i] = 20'(c2_x_product[i][0])
                        + 20'({c2_x_product[i][1], 3'b0})
                        + 20'({c2_x_product[i][2], 6'b0});
            scaled_y[i] = 20'(c2_y_product[i][0])
                        + 20'({c2_y_product[i][1], 3'b0})
                        + 20'({c2_y_product[i][2], 6'b0});
            off_grid[i] = c2_below[i]
                        | (scaled_x[i][19:8] > 12'd639)
                        | (scaled_y[i][19:8] > 12'd359);
            on_grid[i]  = c2_lane_valid[i] & ~off_grid[i];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else if (advance) begin
            out_valid <= c2_valid & ((|on_grid) | c2_close);
        end
    end

    assign busy = c1_valid | c2_valid | out_valid;

    always_ff @(posedge clk) begin
        if (advance) begin
            out_lane_valid <= on_grid;
            out_pol        <= c2_pol;
            out_tb         <= c2_tb;
            out_ft         <= c2_ft;
            out_close      <= c2_close;
            out_tag        <= c2_tag;
            for (int i = 0; i < 2; i++) begin
                out_cx[i] <= scaled_x[i][17:8];
                out_fx[i] <= scaled_x[i][7:4];
                out_cy[i] <= scaled_y[i][16:8];
                out_fy[i] <= scaled_y[i][7:4];
            end
        end
    end

    // ------------------------------------------------------------------------
    // OFF_GRID counter
    // ------------------------------------------------------------------------

    logic [1:0] off_step;

    always_ff @(posedge clk) begin
        if (!rst_n || !advance || !c2_valid) begin
            off_step <= '0;
        end else begin
            off_step <= {1'b0, c2_lane_valid[0] & off_grid[0]}
                      + {1'b0, c2_lane_valid[1] & off_grid[1]};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            off_grid_count <= '0;
        end else begin
            off_grid_count <= off_grid_count + 32'(off_step);
        end
    end

endmodule
