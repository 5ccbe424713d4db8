// ============================================================================
// tf_fit_array.sv : final linear fit, parameters and chi-squares
// ============================================================================

module tf_fit_array #(
    localparam int REGION_BITS  = 4,
    localparam int BIN_BITS     = 1,
    localparam int PATTERN_BITS = 3
) (
    input  logic                    clk,
    input  logic                    rst,

    // stream C
    input  logic                    c_valid,
    input  logic                    c_first,
    input  logic [2:0]              c_slot,
    input  logic signed [15:0]      c_res_phi,
    input  logic signed [15:0]      c_res_z,
    input  logic [REGION_BITS-1:0]  c_region,
    input  logic [PATTERN_BITS-1:0] c_pattern,
    input  logic [BIN_BITS-1:0]     c_bin,
    input  logic signed [15:0]      c_cpre,
    input  logic signed [15:0]      c_phi0pre,
    input  logic signed [15:0]      c_cotpre,
    input  logic signed [15:0]      c_z0pre,

    // fit macros, macro m = 6c + r
    output logic [11:0]             fit_ce,
    output logic [95:0]             fit_addr,
    input  logic [767:0]            fit_rdata,

    // fit result, parameters first
    output logic                    p_valid,
    output logic signed [15:0]      f_qpt,
    output logic signed [15:0]      f_cot,
    output logic                    f_valid,
    output logic signed [15:0]      f_phi0,
    output logic signed [15:0]      f_z0,
    output logic [10:0]             f_chi2_rphi,
    output logic [10:0]             f_chi2_rz,
    output logic                    busy
);

    // ------------------------------------------------------------------------
    // Schedule, in cycles after c_first
    // ------------------------------------------------------------------------

    // Row r reads its macros in READ_CYCLE + r, enters the multipliers three
    // cycles later and leaves the columns in RESULT_CYCLE + r.
    localparam int ADDRESS_CYCLE = 2;
    localparam int READ_CYCLE    = ADDRESS_CYCLE + 1;
    localparam int CAPTURE_CYCLE = 5;
    localparam int OFFSET_CYCLE  = READ_CYCLE + 4;
    localparam int RESULT_CYCLE  = READ_CYCLE + 7;
    localparam int SQUARE_CYCLE  = RESULT_CYCLE + 5;
    localparam int PARAM_LATENCY = RESULT_CYCLE + 1;
    localparam int FIT_LATENCY   = SQUARE_CYCLE + 4;

    // ------------------------------------------------------------------------
    // Elaboration checks
    // ------------------------------------------------------------------------

    // Each check instantiates a module that does not exist when it fails.
    localparam int FIT_MACRO_DEPTH  = 256;
    localparam int FIT_ADDRESS_BITS = REGION_BITS + BIN_BITS + PATTERN_BITS;
    localparam bit FIT_ADDRESS_FITS = (1 << FIT_ADDRESS_BITS) <= FIT_MACRO_DEPTH;

    if (!FIT_ADDRESS_FITS) begin : g_address_check
        tf_fit_address_exceeds_macro_depth u_fail ();
    end

    if (tf_pkg::FIT_COLUMNS != 2) begin : g_column_check
        tf_fit_array_supports_two_columns_only u_fail ();
    end

    if (tf_pkg::PARAM_LATENCY != PARAM_LATENCY) begin : g_param_latency_check
        tf_param_latency_differs_from_package u_fail ();
    end

    if (tf_pkg::FIT_LATENCY != FIT_LATENCY) begin : g_latency_check
        tf_fit_latency_differs_from_package u_fail ();
    end

    // ------------------------------------------------------------------------
    // Tokens
    // ------------------------------------------------------------------------

    logic [FIT_LATENCY:1] token;

    always_ff @(posedge clk) begin
        if (rst) begin
            token <= '0;
        end else begin
            token <= {token[FIT_LATENCY-1:1], c_valid & c_first};
        end
    end

    assign p_valid = token[PARAM_LATENCY];
    assign f_valid = token[FIT_LATENCY];
    assign busy    = |token;

    // ------------------------------------------------------------------------
    // Macro reads
    // ------------------------------------------------------------------------

    logic [FIT_ADDRESS_BITS-1:0] fit_address;
    logic [5:0]                  row_read;
    logic [5:0]                  row_select;

    always_ff @(posedge clk) begin
        if (token[ADDRESS_CYCLE]) begin
            fit_address <= {c_region, c_bin, c_pattern};
        end
    end

    for (genvar r = 0; r < 6; r++) begin : g_row
        assign row_read[r]   = token[READ_CYCLE + r];
        assign row_select[r] = token[READ_CYCLE + 1 + r];
    end

    assign fit_ce   = {row_read, row_read};
    assign fit_addr = {12{fit_address}};

    // ------------------------------------------------------------------------
    // Pre-estimates
    // ------------------------------------------------------------------------

    // entry 2c + r is the pre-estimate of row r of column c
    logic signed [15:0] estimate [4];

    always_ff @(posedge clk) begin
        if (token[CAPTURE_CYCLE]) begin
            estimate[0] <= c_cpre;
            estimate[1] <= c_phi0pre;
            estimate[2] <= c_cotpre;
            estimate[3] <= c_z0pre;
        end
    end

    // ------------------------------------------------------------------------
    // Columns
    // ------------------------------------------------------------------------

    logic signed [15:0] column_residual [2];
    logic signed [15:0] first_value     [2];
    logic signed [15:0] second_value    [2];
    logic signed [15:0] second_held     [2];
    logic [10:0]        chi2            [2];

    assign column_residual[0] = c_res_phi;
    assign column_residual[1] = c_res_z;

    for (genvar c = 0; c < tf_pkg::FIT_COLUMNS; c++) begin : g_column
        logic signed [15:0] row_offset;
        logic signed [15:0] row_result;

        // rows 2 to 5 carry no pre-estimate
        always_comb begin
            if (token[OFFSET_CYCLE]) begin
                row_offset = estimate[2*c];
            end else if (token[OFFSET_CYCLE + 1]) begin
                row_offset = estimate[2*c+1];
            end else begin
                row_offset = '0;
            end
        end

        tf_fit_column u_column (
            .clk        (clk),
            .c_valid    (c_valid),
            .c_slot     (c_slot),
            .c_residual (column_residual[c]),
            .row_select (row_select),
            .row_rdata  (fit_rdata[384*c +: 384]),
            .row_offset (row_offset),
            .row_result (row_result)
        );

        logic signed [15:0] row_value;

        always_ff @(posedge clk) begin
            row_value <= row_result;
        end

        // Row 1 passes two hold registers, so phi0 and z0 stay valid for the
        // six cycles from f_valid while the next candidate's row 1 arrives.
        always_ff @(posedge clk) begin
            if (token[RESULT_CYCLE]) begin
                first_value[c] <= row_result;
            end
            if (token[RESULT_CYCLE + 2]) begin
                second_value[c] <= row_value;
            end
            if (token[FIT_LATENCY - 1]) begin
                second_held[c] <= second_value[c];
            end
        end

        // chi-square over rows 2 to 5
        logic signed [9:0]  row_chi;
        logic signed [19:0] square;
        logic [19:0]        square_sum;
        logic [20:0]        chi_sum;

        always_comb begin
            if (row_value[15:9] == {7{row_value[15]}}) begin
                row_chi = row_value[9:0];
            end else begin
                row_chi = {row_value[15], {9{~row_value[15]}}};
            end
        end

        tf_mul #(
            .A_WIDTH (10),
            .B_WIDTH (10)
        ) u_square (
            .clk     (clk),
            .a       (row_chi),
            .b       (row_chi),
            .product (square)
        );

        assign chi_sum = 21'(square_sum) + 21'($unsigned(square));

        // the first square restarts the sum after the adder, off its path
        always_ff @(posedge clk) begin
            if (token[SQUARE_CYCLE]) begin
                square_sum <= $unsigned(square);
            end else begin
                square_sum <= chi_sum[19:0];
            end
            if (token[SQUARE_CYCLE + 3]) begin
                if (chi_sum[20:17] != 4'd0) begin
                    chi2[c] <= 11'd2047;
                end else begin
                    chi2[c] <= chi_sum[16:6];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------------

    assign f_qpt       = first_value[0];
    assign f_cot       = first_value[1];
    assign f_phi0      = second_held[0];
    assign f_z0        = second_held[1];
    assign f_chi2_rphi = chi2[0];
    assign f_chi2_rz   = chi2[1];

endmodule
