// ============================================================================
// tf_mul.sv : two-stage signed multiplier
// ============================================================================

module tf_mul #(
    parameter int A_WIDTH = 16,
    parameter int B_WIDTH = 16
) (
    input  logic                              clk,
    input  logic signed [A_WIDTH-1:0]         a,
    input  logic signed [B_WIDTH-1:0]         b,
    output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

    // split of the second operand
    localparam int LOW_WIDTH  = B_WIDTH / 2;
    localparam int HIGH_WIDTH = B_WIDTH - LOW_WIDTH;

    logic signed [A_WIDTH+LOW_WIDTH:0]    partial_low;
    logic signed [A_WIDTH+HIGH_WIDTH-1:0] partial_high;

    // stage 1: partial products
    always_ff @(posedge clk) begin
        partial_low  <= a * $signed({1'b0, b[LOW_WIDTH-1:0]});
        partial_high <= a * $signed(b[B_WIDTH-1:LOW_WIDTH]);
    end

    // stage 2: sum
    always_ff @(posedge clk) begin
        product <= ((A_WIDTH+B_WIDTH)'(partial_high) <<< LOW_WIDTH) + (A_WIDTH+B_WIDTH)'(partial_low);
    end

endmodule
