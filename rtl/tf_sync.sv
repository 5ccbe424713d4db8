// ============================================================================
// tf_sync.sv : two-stage synchronizer
// ============================================================================

module tf_sync (
    input  logic clk,
    input  logic d,
    output logic q
);

    logic stage_1;
    logic stage_2;

    // stage 1 feeds stage 2 and nothing else
    always_ff @(posedge clk) begin
        stage_1 <= d;
        stage_2 <= stage_1;
    end

    assign q = stage_2;

endmodule
