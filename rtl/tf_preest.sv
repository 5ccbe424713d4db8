// ============================================================================
// tf_preest.sv : linear pre-estimate of curvature, azimuth, slope and z0
// ============================================================================

module tf_preest (
    input  logic                clk,
    input  logic                rst,
    input  logic [14:0]         pt_thresh,

    input  logic                a_valid,
    input  logic                a_first,
    input  logic signed [15:0]  a_phi,
    input  logic signed [15:0]  a_z,
    input  logic [11:0]         a_radius,
    input  logic [11:0]         a_ideal,
    input  logic signed [12:0]  a_time,
    input  logic                a_hit,
    input  logic [95:0]         a_coef,
    input  logic [3:0]          a_region,
    input  logic [2:0]          a_pattern,
    input  logic [5:0]          a_mask,
    input  logic signed [31:0]  a_offset_c,
    input  logic signed [31:0]  a_offset_p,
    input  logic signed [31:0]  a_offset_t,
    input  logic signed [31:0]  a_offset_z,

    output logic                b_valid,
    output logic                b_first,
    output logic signed [15:0]  b_phi,
    output logic signed [15:0]  b_z,
    output logic [11:0]         b_radius,
    output logic [11:0]         b_ideal,
    output logic signed [12:0]  b_time,
    output logic                b_hit,
    output logic signed [15:0]  b_cpre,
    output logic signed [15:0]  b_phi0pre,
    output logic signed [15:0]  b_cotpre,
    output logic signed [15:0]  b_z0pre,
    output logic                b_bin,
    output logic [3:0]          b_region,
    output logic [2:0]          b_pattern,
    output logic [5:0]          b_mask,
    output logic                busy
);

    localparam int DELAY = 9;

    function automatic logic signed [15:0] saturate_16(input logic signed [23:0] value);
        if (value[23:15] != {9{value[23]}})
            return value[23] ? 16'sh8000 : 16'sh7fff;
        return value[15:0];
    endfunction

    // ------------------------------------------------------------------------
    // Tokens
    // ------------------------------------------------------------------------

    // first_delay[k] is high k cycles after a_first
    logic [DELAY:1] first_delay;
    logic [DELAY:1] valid_delay;

    always_ff @(posedge clk) begin
        if (rst) begin
            first_delay <= '0;
            valid_delay <= '0;
        end else begin
            first_delay <= {first_delay[DELAY-1:1], a_first};
            valid_delay <= {valid_delay[DELAY-1:1], a_valid};
        end
    end

    assign b_first = first_delay[DELAY];
    assign b_valid = valid_delay[DELAY];
    assign busy    = a_valid | |valid_delay;

    // ------------------------------------------------------------------------
    // Multiply lanes
    // ------------------------------------------------------------------------

    logic signed [31:0] product_c;
    logic signed [31:0] product_p;
    logic signed [31:0] product_tz;
    logic signed [28:0] product_tr;
    logic signed [31:0] product_zz;
    logic signed [28:0] product_zr;
    logic signed [12:0] radius_signed;

    assign radius_signed = $signed({1'b0, a_radius});

    tf_mul #(.A_WIDTH(16), .B_WIDTH(16)) u_lane_c (
        .clk     (clk),
        .a       (a_coef[15:0]),
        .b       (a_phi),
        .product (product_c)
    );

    tf_mul #(.A_WIDTH(16), .B_WIDTH(16)) u_lane_p (
        .clk     (clk),
        .a       (a_coef[31:16]),
        .b       (a_phi),
        .product (product_p)
    );

    tf_mul #(.A_WIDTH(16), .B_WIDTH(16)) u_lane_tz (
        .clk     (clk),
        .a       (a_coef[47:32]),
        .b       (a_z),
        .product (product_tz)
    );

    tf_mul #(.A_WIDTH(16), .B_WIDTH(13)) u_lane_tr (
        .clk     (clk),
        .a       (a_coef[63:48]),
        .b       (radius_signed),
        .product (product_tr)
    );

    tf_mul #(.A_WIDTH(16), .B_WIDTH(16)) u_lane_zz (
        .clk     (clk),
        .a       (a_coef[79:64]),
        .b       (a_z),
        .product (product_zz)
    );

    tf_mul #(.A_WIDTH(16), .B_WIDTH(13)) u_lane_zr (
        .clk     (clk),
        .a       (a_coef[95:80]),
        .b       (radius_signed),
        .product (product_zr)
    );

    // ------------------------------------------------------------------------
    // Sums
    // ------------------------------------------------------------------------

    // The offsets are read at the first product, two and three cycles after
    // a_first, while the ingress still holds them. Each result saturates one
    // cycle after its last product, so no adder feeds a saturation directly.
    logic signed [33:0] sum_c;
    logic signed [33:0] sum_p;
    logic signed [33:0] total_c;
    logic signed [33:0] total_p;

    assign total_c = (first_delay[2] ? 34'(a_offset_c) : sum_c) + 34'(product_c);
    assign total_p = (first_delay[2] ? 34'(a_offset_p) : sum_p) + 34'(product_p);

    always_ff @(posedge clk) begin
        sum_c <= total_c;
        sum_p <= total_p;
    end

    always_ff @(posedge clk) begin
        if (first_delay[8]) begin
            b_cpre    <= saturate_16(24'(sum_c >>> 12));
            b_phi0pre <= saturate_16(24'(sum_p >>> 12));
        end
    end

    logic signed [32:0] pair_t;
    logic signed [32:0] pair_z;

    always_ff @(posedge clk) begin
        pair_t <= 33'(product_tz) + 33'(product_tr);
        pair_z <= 33'(product_zz) + 33'(product_zr);
    end

    logic signed [34:0] sum_t;
    logic signed [34:0] sum_z;
    logic signed [34:0] total_t;
    logic signed [34:0] total_z;

    assign total_t = (first_delay[3] ? 35'(a_offset_t) : sum_t) + 35'(pair_t);
    assign total_z = (first_delay[3] ? 35'(a_offset_z) : sum_z) + 35'(pair_z);

    always_ff @(posedge clk) begin
        sum_t <= total_t;
        sum_z <= total_z;
    end

    // ------------------------------------------------------------------------
    // Momentum bin and sideband
    // ------------------------------------------------------------------------

    // |c_pre| >= pt_thresh as two compares side by side, without a negation
    logic signed [16:0] threshold;
    logic               above_threshold;
    logic               below_threshold;

    assign threshold       = $signed({2'b00, pt_thresh});
    assign above_threshold = 17'(b_cpre) >= threshold;
    assign below_threshold = 17'(b_cpre) + threshold <= 17'sd0;

    logic [3:0] hold_region;
    logic [2:0] hold_pattern;
    logic [5:0] hold_mask;

    always_ff @(posedge clk) begin
        if (first_delay[5]) begin
            hold_region  <= a_region;
            hold_pattern <= a_pattern;
            hold_mask    <= a_mask;
        end
    end

    always_ff @(posedge clk) begin
        if (first_delay[9]) begin
            b_cotpre  <= saturate_16(24'(sum_t >>> 12));
            b_z0pre   <= saturate_16(24'(sum_z >>> 12));
            b_bin     <= above_threshold | below_threshold;
            b_region  <= hold_region;
            b_pattern <= hold_pattern;
            b_mask    <= hold_mask;
        end
    end

    // ------------------------------------------------------------------------
    // Hit delay line
    // ------------------------------------------------------------------------

    logic signed [15:0] delay_phi    [1:DELAY];
    logic signed [15:0] delay_z      [1:DELAY];
    logic [11:0]        delay_radius [1:DELAY];
    logic [11:0]        delay_ideal  [1:DELAY];
    logic signed [12:0] delay_time   [1:DELAY];
    logic [DELAY:1]     delay_hit;

    always_ff @(posedge clk) begin
        delay_phi[1]    <= a_phi;
        delay_z[1]      <= a_z;
        delay_radius[1] <= a_radius;
        delay_ideal[1]  <= a_ideal;
        delay_time[1]   <= a_time;
        for (int k = 2; k <= DELAY; k++) begin
            delay_phi[k]    <= delay_phi[k-1];
            delay_z[k]      <= delay_z[k-1];
            delay_radius[k] <= delay_radius[k-1];
            delay_ideal[k]  <= delay_ideal[k-1];
            delay_time[k]   <= delay_time[k-1];
        end
        delay_hit <= {delay_hit[DELAY-1:1], a_hit};
    end

    assign b_phi    = delay_phi[DELAY];
    assign b_z      = delay_z[DELAY];
    assign b_radius = delay_radius[DELAY];
    assign b_ideal  = delay_ideal[DELAY];
    assign b_time   = delay_time[DELAY];
    assign b_hit    = delay_hit[DELAY];

endmodule
