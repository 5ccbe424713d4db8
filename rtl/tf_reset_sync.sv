// ============================================================================
// tf_reset_sync.sv : reset synchronizer with timed assertion
// ============================================================================

module tf_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic rst
);

    logic stage_1_qn;
    logic stage_2_qn;
    logic released;
    logic timed_1;
    logic timed_2;

    // synchronizer
    // The cell stores the inverse of D, so the reset clears stage 1 and sets
    // stage 2. Stage 2 then drives QN low in reset and high once released.
    DFFASRHQNx1_ASAP7_75t_L u_stage_1 (
        .CLK    (clk),
        .D      (1'b1),
        .RESETN (rst_n),
        .SETN   (1'b1),
        .QN     (stage_1_qn)
    );

    DFFASRHQNx1_ASAP7_75t_L u_stage_2 (
        .CLK    (clk),
        .D      (stage_1_qn),
        .RESETN (1'b1),
        .SETN   (rst_n),
        .QN     (stage_2_qn)
    );

    // test bypass
    assign released = test_mode ? rst_n : stage_2_qn;

    // timed assertion and release
    // These two plain flip-flops make the assertion synchronous as well, so
    // every synchronous reset of the domain changes on one clock edge.
    always_ff @(posedge clk) begin
        timed_1 <= ~released;
        timed_2 <= timed_1;
    end

    assign rst = timed_2;

endmodule
