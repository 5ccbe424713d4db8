// ============================================================================
// tf_selector.sv : best hypothesis, cuts and result word
// ============================================================================

module tf_selector (
    input  logic             clk,
    input  logic             rst,

    // time result
    input  logic             time_valid,
    input  logic [2:0][15:0] time_t0,
    input  logic [2:0][16:0] time_chi,
    input  logic [2:0][2:0]  time_dropped,
    input  logic [15:0]      time_qpt,
    input  logic [15:0]      time_phi0,
    input  logic [15:0]      time_cot,
    input  logic [15:0]      time_z0,
    input  logic [10:0]      time_chi2_rphi,
    input  logic [10:0]      time_chi2_rz,
    input  logic [5:0]       time_mask,
    input  logic [3:0]       time_region,

    // cuts
    input  logic [10:0]      cut_rphi,
    input  logic [10:0]      cut_rz,
    input  logic [10:0]      cut_t,

    // result port
    output logic             res_valid,
    output logic [127:0]     res_data,

    output logic             ev_result,
    output logic             ev_cut,
    output logic             busy
);

    // ------------------------------------------------------------------------
    // Best hypothesis
    // ------------------------------------------------------------------------

    logic [2:0][15:0] chi;

    for (genvar h = 0; h < 3; h++) begin : g_chi
        assign chi[h] = time_chi[h][16] ? 16'hFFFF : time_chi[h][15:0];
    end

    // Strict comparisons let the lighter hypothesis win equal values.
    logic kaon_below_pion;
    logic proton_below_pion;
    logic proton_below_kaon;
    logic [1:0] hypothesis;

    assign kaon_below_pion   = chi[1] < chi[0];
    assign proton_below_pion = chi[2] < chi[0];
    assign proton_below_kaon = chi[2] < chi[1];

    always_comb begin
        if (proton_below_pion && proton_below_kaon) begin
            hypothesis = 2'd2;
        end else if (kaon_below_pion) begin
            hypothesis = 2'd1;
        end else begin
            hypothesis = 2'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Cuts
    // ------------------------------------------------------------------------

    logic [2:0][10:0] chi2_t;
    logic [2:0]       time_pass;

    for (genvar h = 0; h < 3; h++) begin : g_time_cut
        assign chi2_t[h]    = (time_chi[h][16:11] != 6'd0) ? 11'd2047 : time_chi[h][10:0];
        assign time_pass[h] = chi2_t[h] <= cut_t;
    end

    logic pass;

    assign pass = (time_chi2_rphi <= cut_rphi) && (time_chi2_rz <= cut_rz) && time_pass[hypothesis];

    // ------------------------------------------------------------------------
    // Output flip-flops
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (time_valid) begin
            res_data <= {time_region,
                         time_dropped[hypothesis],
                         time_mask,
                         hypothesis,
                         chi2_t[hypothesis],
                         time_chi2_rz,
                         time_chi2_rphi,
                         time_t0[hypothesis],
                         time_z0,
                         time_cot,
                         time_phi0,
                         time_qpt};
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            res_valid <= 1'b0;
            ev_cut    <= 1'b0;
        end else begin
            res_valid <= time_valid & pass;
            ev_cut    <= time_valid & ~pass;
        end
    end

    assign ev_result = res_valid;

    assign busy = time_valid | res_valid | ev_cut;

endmodule
