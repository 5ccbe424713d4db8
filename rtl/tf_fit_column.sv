// ============================================================================
// tf_fit_column.sv : fit column, one matrix row a cycle
// ============================================================================

module tf_fit_column (
    input  logic               clk,

    // residual stream
    input  logic               c_valid,
    input  logic [2:0]         c_slot,
    input  logic signed [15:0] c_residual,

    // row words of the column's six macros
    input  logic [5:0]         row_select,
    input  logic [383:0]       row_rdata,

    // pre-estimate of the row, three cycles after its read data
    input  logic signed [15:0] row_offset,

    // row result, saturated to 16 bits
    output logic signed [15:0] row_result
);

    // ------------------------------------------------------------------------
    // Residuals
    // ------------------------------------------------------------------------

    logic signed [15:0] collected [5];
    logic signed [15:0] residual  [6];

    for (genvar j = 0; j < 5; j++) begin : g_collect
        always_ff @(posedge clk) begin
            if (c_valid && c_slot == 3'(j)) begin
                collected[j] <= c_residual;
            end
        end
    end

    // row inputs, held for the six rows of the candidate
    always_ff @(posedge clk) begin
        if (c_valid && c_slot == 3'd5) begin
            for (int j = 0; j < 5; j++) begin
                residual[j] <= collected[j];
            end
            residual[5] <= c_residual;
        end
    end

    // ------------------------------------------------------------------------
    // Row constants
    // ------------------------------------------------------------------------

    // Read data of an unselected macro is unknown, so the select gates
    // every word before the OR. The word then passes a second register, so
    // that the multipliers take their operands from flip-flops placed next
    // to them instead of from the macro side.
    logic [63:0] row_word;
    logic [63:0] row_held;
    logic [63:0] coefficients;

    always_comb begin
        row_word = '0;
        for (int r = 0; r < 6; r++) begin
            row_word = row_word | (row_rdata[64*r +: 64] & {64{row_select[r]}});
        end
    end

    always_ff @(posedge clk) begin
        row_held     <= row_word;
        coefficients <= row_held;
    end

    // exponent follows its row to the shift
    logic [3:0] exponent [4];

    always_ff @(posedge clk) begin
        exponent[0] <= coefficients[63:60];
        for (int i = 1; i < 4; i++) begin
            exponent[i] <= exponent[i-1];
        end
    end

    // The pre-estimate enters the sum scaled by 2^e, so one shift after the
    // sum gives asr(sum, e) + estimate exactly and the row needs no extra
    // stage for the correction.
    logic signed [30:0] offset_scaled;

    always_ff @(posedge clk) begin
        offset_scaled <= 31'(row_offset) <<< exponent[0];
    end

    // ------------------------------------------------------------------------
    // Dot product
    // ------------------------------------------------------------------------

    logic signed [25:0] product [6];

    for (genvar j = 0; j < 6; j++) begin : g_product
        tf_mul #(
            .A_WIDTH (16),
            .B_WIDTH (10)
        ) u_mul (
            .clk     (clk),
            .a       (residual[j]),
            .b       ($signed(coefficients[10*j +: 10])),
            .product (product[j])
        );
    end

    // adder tree, |product| <= 2^24 and |offset_scaled| <= 2^30
    logic signed [26:0] pair [2];
    logic signed [31:0] pair_offset;
    logic signed [31:0] total;

    always_ff @(posedge clk) begin
        for (int i = 0; i < 2; i++) begin
            pair[i] <= 27'(product[2*i]) + 27'(product[2*i+1]);
        end
        pair_offset <= 32'(product[4]) + 32'(product[5]) + 32'(offset_scaled);
    end

    always_ff @(posedge clk) begin
        total <= 32'(pair[0]) + 32'(pair[1]) + pair_offset;
    end

    // ------------------------------------------------------------------------
    // Exponent shift and saturation
    // ------------------------------------------------------------------------

    logic signed [31:0] shifted;

    assign shifted = total >>> exponent[3];

    always_comb begin
        if (shifted[31:15] == {17{shifted[31]}}) begin
            row_result = shifted[15:0];
        end else begin
            row_result = {shifted[31], {15{~shifted[31]}}};
        end
    end

endmodule
