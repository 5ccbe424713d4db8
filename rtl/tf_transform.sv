// ============================================================================
// tf_transform.sv : hit transform, residuals and path base
// ============================================================================

module tf_transform (
    input  logic                clk,
    input  logic                rst,

    input  logic                b_valid,
    input  logic                b_first,
    input  logic signed [15:0]  b_phi,
    input  logic signed [15:0]  b_z,
    input  logic [11:0]         b_radius,
    input  logic [11:0]         b_ideal,
    input  logic signed [12:0]  b_time,
    input  logic                b_hit,
    input  logic signed [15:0]  b_cpre,
    input  logic signed [15:0]  b_phi0pre,
    input  logic signed [15:0]  b_cotpre,
    input  logic signed [15:0]  b_z0pre,
    input  logic                b_bin,
    input  logic [3:0]          b_region,
    input  logic [2:0]          b_pattern,
    input  logic [5:0]          b_mask,

    output logic                c_valid,
    output logic                c_first,
    output logic [2:0]          c_slot,
    output logic signed [15:0]  c_res_phi,
    output logic signed [15:0]  c_res_z,
    output logic [12:0]         c_s,
    output logic signed [12:0]  c_t,
    output logic                c_hit,
    output logic [3:0]          c_region,
    output logic [2:0]          c_pattern,
    output logic [5:0]          c_mask,
    output logic                c_bin,
    output logic signed [15:0]  c_cpre,
    output logic signed [15:0]  c_phi0pre,
    output logic signed [15:0]  c_cotpre,
    output logic signed [15:0]  c_z0pre,
    output logic                busy
);

    localparam int DEPTH = 10;

    localparam logic signed [14:0] SIXTH = 15'sd10923;

    function automatic logic signed [15:0] saturate_16(input logic signed [23:0] value);
        if (value[23:15] != {9{value[23]}})
            return value[23] ? 16'sh8000 : 16'sh7fff;
        return value[15:0];
    endfunction

    // ------------------------------------------------------------------------
    // Tokens
    // ------------------------------------------------------------------------

    // first_delay[k] is high k cycles after b_first
    logic [DEPTH:1] first_delay;
    logic [DEPTH:1] valid_delay;

    always_ff @(posedge clk) begin
        if (rst) begin
            first_delay <= '0;
            valid_delay <= '0;
            c_valid     <= 1'b0;
            c_first     <= 1'b0;
            c_slot      <= '0;
        end else begin
            first_delay <= {first_delay[DEPTH-1:1], b_first};
            valid_delay <= {valid_delay[DEPTH-1:1], b_valid};
            c_valid     <= valid_delay[DEPTH];
            c_first     <= first_delay[DEPTH];
            if (!valid_delay[DEPTH] || first_delay[DEPTH])
                c_slot <= '0;
            else
                c_slot <= c_slot + 3'd1;
        end
    end

    assign busy = b_valid | |valid_delay | c_valid;

    // ------------------------------------------------------------------------
    // Hit delay lines
    // ------------------------------------------------------------------------

    logic [11:0]        radius_delay [1:9];
    logic [11:0]        ideal_delay  [1:6];
    logic signed [15:0] phi_delay    [1:8];
    logic signed [15:0] z_delay      [1:8];
    logic signed [12:0] time_delay   [1:DEPTH];
    logic [DEPTH:1]     hit_delay;

    always_ff @(posedge clk) begin
        radius_delay[1] <= b_radius;
        ideal_delay[1]  <= b_ideal;
        phi_delay[1]    <= b_phi;
        z_delay[1]      <= b_z;
        time_delay[1]   <= b_time;
        for (int k = 2; k <= 9; k++)
            radius_delay[k] <= radius_delay[k-1];
        for (int k = 2; k <= 6; k++)
            ideal_delay[k] <= ideal_delay[k-1];
        for (int k = 2; k <= 8; k++) begin
            phi_delay[k] <= phi_delay[k-1];
            z_delay[k]   <= z_delay[k-1];
        end
        for (int k = 2; k <= DEPTH; k++)
            time_delay[k] <= time_delay[k-1];
        hit_delay <= {hit_delay[DEPTH-1:1], b_hit};
    end

    // ------------------------------------------------------------------------
    // Sideband
    // ------------------------------------------------------------------------

    // b_cpre holds for hits 0 to 5 of the first products and b_cotpre one
    // cycle later. The late copy covers the products of stage 6 and the
    // output, and base_* the base terms of stage 8.
    logic signed [15:0] late_cpre;
    logic signed [15:0] late_phi0pre;
    logic signed [15:0] late_cotpre;
    logic signed [15:0] late_z0pre;
    logic               late_bin;
    logic [3:0]         late_region;
    logic [2:0]         late_pattern;
    logic [5:0]         late_mask;
    logic signed [15:0] base_phi0pre;
    logic signed [15:0] base_z0pre;

    always_ff @(posedge clk) begin
        if (first_delay[5]) begin
            late_cpre    <= b_cpre;
            late_phi0pre <= b_phi0pre;
            late_cotpre  <= b_cotpre;
            late_z0pre   <= b_z0pre;
            late_bin     <= b_bin;
            late_region  <= b_region;
            late_pattern <= b_pattern;
            late_mask    <= b_mask;
        end
        if (first_delay[7]) begin
            base_phi0pre <= late_phi0pre;
            base_z0pre   <= late_z0pre;
        end
        if (first_delay[DEPTH]) begin
            c_cpre    <= late_cpre;
            c_phi0pre <= late_phi0pre;
            c_cotpre  <= late_cotpre;
            c_z0pre   <= late_z0pre;
            c_bin     <= late_bin;
            c_region  <= late_region;
            c_pattern <= late_pattern;
            c_mask    <= late_mask;
        end
    end

    // ------------------------------------------------------------------------
    // Stages 0 to 4: R c and R cot
    // ------------------------------------------------------------------------

    logic signed [28:0] product_rc;
    logic signed [28:0] product_rcot;

    tf_mul #(.A_WIDTH(16), .B_WIDTH(13)) u_rc (
        .clk     (clk),
        .a       (b_cpre),
        .b       ($signed({1'b0, b_radius})),
        .product (product_rc)
    );

    tf_mul #(.A_WIDTH(16), .B_WIDTH(13)) u_rcot (
        .clk     (clk),
        .a       (b_cotpre),
        .b       ($signed({1'b0, radius_delay[1]})),
        .product (product_rcot)
    );

    logic signed [15:0] u_value [3:5];
    logic signed [15:0] v_value [4:5];

    always_ff @(posedge clk) begin
        u_value[3] <= saturate_16(24'(product_rc >>> 9));
        u_value[4] <= u_value[3];
        u_value[5] <= u_value[4];
        v_value[4] <= saturate_16(24'(product_rcot >>> 9));
        v_value[5] <= v_value[4];
    end

    logic signed [31:0] product_uu;
    logic signed [15:0] square;

    tf_mul #(.A_WIDTH(16), .B_WIDTH(16)) u_uu (
        .clk     (clk),
        .a       (u_value[3]),
        .b       (u_value[3]),
        .product (product_uu)
    );

    assign square = 16'(product_uu >>> 16);

    // ------------------------------------------------------------------------
    // Stages 5 to 8: cubic terms and linear corrections
    // ------------------------------------------------------------------------

    logic signed [31:0] product_cube;
    logic signed [31:0] product_vsq;
    logic signed [28:0] product_rsq;

    tf_mul #(.A_WIDTH(16), .B_WIDTH(16)) u_cube (
        .clk     (clk),
        .a       (square),
        .b       (u_value[5]),
        .product (product_cube)
    );

    tf_mul #(.A_WIDTH(16), .B_WIDTH(16)) u_vsq (
        .clk     (clk),
        .a       (square),
        .b       (v_value[5]),
        .product (product_vsq)
    );

    tf_mul #(.A_WIDTH(16), .B_WIDTH(13)) u_rsq (
        .clk     (clk),
        .a       (square),
        .b       ($signed({1'b0, radius_delay[5]})),
        .product (product_rsq)
    );

    logic signed [12:0] delta_radius;

    always_ff @(posedge clk) begin
        delta_radius <= $signed({1'b0, radius_delay[5]}) - $signed({1'b0, ideal_delay[5]});
    end

    logic signed [28:0] product_dc;
    logic signed [28:0] product_ic;
    logic signed [28:0] product_dcot;
    logic signed [28:0] product_icot;

    tf_mul #(.A_WIDTH(16), .B_WIDTH(13)) u_dc (
        .clk     (clk),
        .a       (late_cpre),
        .b       (delta_radius),
        .product (product_dc)
    );

    tf_mul #(.A_WIDTH(16), .B_WIDTH(13)) u_ic (
        .clk     (clk),
        .a       (late_cpre),
        .b       ($signed({1'b0, ideal_delay[6]})),
        .product (product_ic)
    );

    tf_mul #(.A_WIDTH(16), .B_WIDTH(13)) u_dcot (
        .clk     (clk),
        .a       (late_cotpre),
        .b       (delta_radius),
        .product (product_dcot)
    );

    tf_mul #(.A_WIDTH(16), .B_WIDTH(13)) u_icot (
        .clk     (clk),
        .a       (late_cotpre),
        .b       ($signed({1'b0, ideal_delay[6]})),
        .product (product_icot)
    );

    // division by six
    logic signed [30:0] product_sixth_cube;
    logic signed [30:0] product_sixth_vsq;
    logic signed [27:0] product_sixth_rsq;

    tf_mul #(.A_WIDTH(16), .B_WIDTH(15)) u_sixth_cube (
        .clk     (clk),
        .a       (16'(product_cube >>> 16)),
        .b       (SIXTH),
        .product (product_sixth_cube)
    );

    tf_mul #(.A_WIDTH(16), .B_WIDTH(15)) u_sixth_vsq (
        .clk     (clk),
        .a       (16'(product_vsq >>> 16)),
        .b       (SIXTH),
        .product (product_sixth_vsq)
    );

    tf_mul #(.A_WIDTH(13), .B_WIDTH(15)) u_sixth_rsq (
        .clk     (clk),
        .a       (13'(product_rsq >>> 16)),
        .b       (SIXTH),
        .product (product_sixth_rsq)
    );

    logic signed [20:0] phi_linear;
    logic signed [20:0] z_linear;
    logic signed [20:0] phi_track;
    logic signed [20:0] z_track;

    always_ff @(posedge clk) begin
        phi_linear <= 21'(phi_delay[8]) + 21'(product_dc >>> 9);
        z_linear   <= 21'(z_delay[8]) - 21'(product_dcot >>> 9);
        phi_track  <= 21'(base_phi0pre) - 21'(product_ic >>> 9);
        z_track    <= 21'(base_z0pre) + 21'(product_icot >>> 9);
    end

    // ------------------------------------------------------------------------
    // Stages 9 and 10: transformed hit, residuals and path base
    // ------------------------------------------------------------------------

    logic signed [15:0] phi_moved;
    logic signed [15:0] z_moved;
    logic [12:0]        path_base;
    logic signed [20:0] phi_track_next;
    logic signed [20:0] z_track_next;

    always_ff @(posedge clk) begin
        phi_moved      <= saturate_16(24'(phi_linear) + 24'(product_sixth_cube >>> 16));
        z_moved        <= saturate_16(24'(z_linear) - 24'(product_sixth_vsq >>> 16));
        path_base      <= 13'(radius_delay[9]) + 13'(product_sixth_rsq >>> 16);
        phi_track_next <= phi_track;
        z_track_next   <= z_track;
    end

    always_ff @(posedge clk) begin
        c_res_phi <= hit_delay[DEPTH] ? saturate_16(24'(phi_moved) - 24'(phi_track_next)) : 16'sd0;
        c_res_z   <= hit_delay[DEPTH] ? saturate_16(24'(z_moved) - 24'(z_track_next)) : 16'sd0;
        c_s       <= path_base;
        c_t       <= time_delay[DEPTH];
        c_hit     <= hit_delay[DEPTH];
    end

endmodule
