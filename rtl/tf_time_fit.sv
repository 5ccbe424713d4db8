// ============================================================================
// tf_time_fit.sv : path lengths and three hypothesis time fits
// ============================================================================

module tf_time_fit (
    input  logic                 clk,
    input  logic                 rst,

    // stream C
    input  logic                 c_valid,
    input  logic                 c_first,
    input  logic [12:0]          c_s,
    input  logic signed [12:0]   c_t,
    input  logic                 c_hit,
    input  logic [5:0]           c_mask,
    input  logic [3:0]           c_region,

    // fit result
    input  logic                 p_valid,
    input  logic signed [15:0]   f_qpt,
    input  logic signed [15:0]   f_cot,
    input  logic                 f_valid,
    input  logic signed [15:0]   f_phi0,
    input  logic signed [15:0]   f_z0,
    input  logic [10:0]          f_chi2_rphi,
    input  logic [10:0]          f_chi2_rz,

    // velocity table and refit threshold
    output logic [5:0]           vel_bin,
    input  logic [47:0]          vel_data,
    input  logic [13:0]          cut_tres,

    // time result, 24 cycles after p_valid
    output logic                 time_valid,
    output logic [2:0][15:0]     time_t0,
    output logic [2:0][16:0]     time_chi,
    output logic [2:0][2:0]      time_dropped,
    output logic [15:0]          time_qpt,
    output logic [15:0]          time_phi0,
    output logic [15:0]          time_cot,
    output logic [15:0]          time_z0,
    output logic [10:0]          time_chi2_rphi,
    output logic [10:0]          time_chi2_rz,
    output logic [5:0]           time_mask,
    output logic [3:0]           time_region,

    output logic                 busy
);

    // ------------------------------------------------------------------------
    // Schedule
    // ------------------------------------------------------------------------

    // Steps are counted from p_valid. Hit j enters the path multiplier in
    // step 4 + j and the hypothesis lanes in step 6 + j.
    localparam int PARAM_LATENCY = tf_pkg::PARAM_LATENCY;
    localparam int FIT_LATENCY   = tf_pkg::FIT_LATENCY;
    localparam int RESULT_STEP   = 24;
    localparam int RESULT_CYCLE  = PARAM_LATENCY + RESULT_STEP;
    localparam int FIT_STEP      = FIT_LATENCY - PARAM_LATENCY;
    localparam int PATH_DELAY    = PARAM_LATENCY + 4;
    localparam int TIME_DELAY    = PARAM_LATENCY + 8;

    // A candidate value valid in six cycles from cycle a moves down a chain
    // of hold registers loaded in a + 5, a + 11 and so on until the result.
    localparam int CANDIDATE_STAGES = RESULT_CYCLE / 6;
    localparam int PARAM_STAGES     = RESULT_STEP / 6;
    localparam int FIT_STAGES       = (RESULT_STEP - FIT_STEP) / 6;
    localparam int CANDIDATE_STEPS  = 6 * CANDIDATE_STAGES - 1;

    if (FIT_STEP < 0 || FIT_STAGES < 1) begin : g_latency_check
        tf_time_fit_latency_out_of_range u_fail ();
    end

    // ------------------------------------------------------------------------
    // Tokens
    // ------------------------------------------------------------------------

    logic                       c_start;
    logic [CANDIDATE_STEPS:1]   c_token;
    logic [CANDIDATE_STEPS:0]   c_token_all;
    logic [RESULT_STEP:1]       token;
    logic [RESULT_STEP:0]       token_all;

    assign c_start     = c_valid & c_first;
    assign c_token_all = {c_token, c_start};
    assign token_all   = {token, p_valid};

    always_ff @(posedge clk) begin
        if (rst) begin
            c_token <= '0;
            token   <= '0;
        end else begin
            c_token <= c_token_all[CANDIDATE_STEPS-1:0];
            token   <= token_all[RESULT_STEP-1:0];
        end
    end

    assign busy = c_valid | f_valid | (|c_token_all) | (|token_all);

    // ------------------------------------------------------------------------
    // Candidate fields
    // ------------------------------------------------------------------------

    logic [5:0]  held_mask   [CANDIDATE_STAGES];
    logic [3:0]  held_region [CANDIDATE_STAGES];

    always_ff @(posedge clk) begin
        if (c_token_all[5]) begin
            held_mask[0]   <= c_mask;
            held_region[0] <= c_region;
        end
        for (int k = 1; k < CANDIDATE_STAGES; k++) begin
            if (c_token_all[5 + 6*k]) begin
                held_mask[k]   <= held_mask[k-1];
                held_region[k] <= held_region[k-1];
            end
        end
    end

    logic [15:0] held_qpt [PARAM_STAGES];
    logic [15:0] held_cot [PARAM_STAGES];

    always_ff @(posedge clk) begin
        if (token_all[5]) begin
            held_qpt[0] <= f_qpt;
            held_cot[0] <= f_cot;
        end
        for (int k = 1; k < PARAM_STAGES; k++) begin
            if (token_all[5 + 6*k]) begin
                held_qpt[k] <= held_qpt[k-1];
                held_cot[k] <= held_cot[k-1];
            end
        end
    end

    logic [15:0] held_phi0      [FIT_STAGES];
    logic [15:0] held_z0        [FIT_STAGES];
    logic [10:0] held_chi2_rphi [FIT_STAGES];
    logic [10:0] held_chi2_rz   [FIT_STAGES];

    always_ff @(posedge clk) begin
        if (token_all[FIT_STEP + 5]) begin
            held_phi0[0]      <= f_phi0;
            held_z0[0]        <= f_z0;
            held_chi2_rphi[0] <= f_chi2_rphi;
            held_chi2_rz[0]   <= f_chi2_rz;
        end
        for (int k = 1; k < FIT_STAGES; k++) begin
            if (token_all[FIT_STEP + 5 + 6*k]) begin
                held_phi0[k]      <= held_phi0[k-1];
                held_z0[k]        <= held_z0[k-1];
                held_chi2_rphi[k] <= held_chi2_rphi[k-1];
                held_chi2_rz[k]   <= held_chi2_rz[k-1];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Slope factor tables
    // ------------------------------------------------------------------------

    function automatic longint root_entry(input int index);
        longint radicand;
        longint root;
        longint trial;
        radicand = longint'(64 + index * index) <<< 18;
        root     = 0;
        for (int b = 16; b >= 0; b--) begin
            trial = root + (longint'(1) <<< b);
            if (trial * trial <= radicand) begin
                root = trial;
            end
        end
        return root;
    endfunction

    logic [15:0] root_base_table [64];
    logic [8:0]  root_step_table [64];
    logic [12:0] inverse_table   [64];

    for (genvar i = 0; i < 64; i++) begin : g_root
        localparam longint BASE    = root_entry(i);
        localparam longint NEXT    = root_entry(i + 1);
        localparam longint INVERSE = (longint'(1) <<< 24) / BASE;

        assign root_base_table[i] = 16'(BASE);
        assign root_step_table[i] = 9'(NEXT - BASE);
        assign inverse_table[i]   = 13'(INVERSE);
    end

    // ------------------------------------------------------------------------
    // Slope factor and velocity bin
    // ------------------------------------------------------------------------

    // A negative cot indexes the root table with its ones' complement and
    // takes 512 - low as the fraction, so no carry from the negation reaches
    // the index. A fraction of 512 gives the next entry exactly, and -32768
    // is clamped to 32767 as for the magnitude. The inverse table has no
    // interpolation and takes the true index of the magnitude.
    logic        cot_negative;
    logic        cot_low_zero;
    logic        index_carry;
    logic [5:0]  root_index;
    logic [5:0]  inverse_index;
    logic [9:0]  root_fraction;
    logic [15:0] qpt_magnitude;

    assign cot_negative  = f_cot[15];
    assign cot_low_zero  = f_cot[8:0] == 9'd0;
    assign root_index    = f_cot[14:9] ^ {6{cot_negative}};
    assign index_carry   = cot_negative & cot_low_zero & (f_cot[14:9] != 6'd0);
    assign inverse_index = root_index + {5'd0, index_carry};
    assign qpt_magnitude = f_qpt[15] ? 16'd0 - 16'(f_qpt) : 16'(f_qpt);

    always_comb begin
        if (!cot_negative) begin
            root_fraction = {1'b0, f_cot[8:0]};
        end else if (f_cot[14:0] == 15'd0) begin
            root_fraction = 10'd511;
        end else begin
            root_fraction = 10'd512 - {1'b0, f_cot[8:0]};
        end
    end

    // One multiplier takes the interpolation in step 1 and the momentum
    // product in step 2.
    logic [15:0] factor_a;
    logic [12:0] factor_b;
    logic [15:0] root_base;

    always_ff @(posedge clk) begin
        if (p_valid) begin
            factor_a  <= 16'(root_step_table[root_index]);
            factor_b  <= 13'(root_fraction);
            root_base <= root_base_table[root_index];
        end else begin
            factor_a  <= qpt_magnitude;
            factor_b  <= inverse_table[inverse_index];
        end
    end

    // |qpt| * H <= 2^15 * 2^12, and the step times the fraction is below 2^18
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [30:0] factor_product;
    /* verilator lint_on UNUSEDSIGNAL */

    tf_mul #(
        .A_WIDTH (17),
        .B_WIDTH (14)
    ) u_factor (
        .clk     (clk),
        .a       ($signed({1'b0, factor_a})),
        .b       ($signed({1'b0, factor_b})),
        .product (factor_product)
    );

    logic [15:0] slope;
    logic [47:0] velocity;

    always_ff @(posedge clk) begin
        if (token[3]) begin
            slope <= root_base + 16'(factor_product[17:9]);
        end
        if (token[4]) begin
            vel_bin <= factor_product[27] ? 6'd63 : factor_product[26:21];
        end
        if (token[5]) begin
            velocity <= vel_data;
        end
    end

    // ------------------------------------------------------------------------
    // Hit delay lines
    // ------------------------------------------------------------------------

    logic [12:0]        path_line [PATH_DELAY];
    logic signed [12:0] time_line [TIME_DELAY];
    logic [TIME_DELAY-1:0] hit_line;

    always_ff @(posedge clk) begin
        path_line[0] <= c_s;
        for (int k = 1; k < PATH_DELAY; k++) begin
            path_line[k] <= path_line[k-1];
        end
        time_line[0] <= c_t;
        for (int k = 1; k < TIME_DELAY; k++) begin
            time_line[k] <= time_line[k-1];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            hit_line <= '0;
        end else begin
            hit_line <= {hit_line[TIME_DELAY-2:0], c_valid & c_hit};
        end
    end

    // all six slots valid, steps 16 to 21
    logic all_hits;
    logic hits_counted;
    logic six_hits;

    always_ff @(posedge clk) begin
        all_hits <= (token[8] | all_hits) & hit_line[TIME_DELAY-1];
        if (token[14]) begin
            hits_counted <= all_hits;
        end
        if (token[15]) begin
            six_hits <= hits_counted;
        end
    end

    // ------------------------------------------------------------------------
    // Path lengths
    // ------------------------------------------------------------------------

    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [30:0] path_product;
    /* verilator lint_on UNUSEDSIGNAL */

    tf_mul #(
        .A_WIDTH (14),
        .B_WIDTH (17)
    ) u_path (
        .clk     (clk),
        .a       ($signed({1'b0, path_line[PATH_DELAY-1]})),
        .b       ($signed({1'b0, slope})),
        .product (path_product)
    );

    logic [2:0] sample_slot;

    always_ff @(posedge clk) begin
        sample_slot <= token[8] ? 3'd0 : sample_slot + 3'd1;
    end

    // ------------------------------------------------------------------------
    // Hypothesis lanes, 0 pion, 1 kaon, 2 proton
    // ------------------------------------------------------------------------

    for (genvar h = 0; h < 3; h++) begin : g_lane
        tf_time_lane u_lane (
            .clk          (clk),
            .rst          (rst),
            .path_length  (path_product[28:12]),
            .velocity     (velocity[16*h +: 16]),
            .hit_time     (time_line[TIME_DELAY-1]),
            .hit_valid    (hit_line[TIME_DELAY-1]),
            .sample_slot  (sample_slot),
            .sample_first (token[9]),
            .square_first (token[11]),
            .sum_last     (token[14]),
            .sum_final    (token[15]),
            .square_last  (token[16]),
            .square_final (token[17]),
            .step         (token[21:19]),
            .six_hits     (six_hits),
            .cut_tres     (cut_tres),
            .t0           (time_t0[h]),
            .chi          (time_chi[h]),
            .dropped      (time_dropped[h])
        );
    end

    // ------------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------------

    assign time_valid     = token[RESULT_STEP];
    assign time_qpt       = held_qpt[PARAM_STAGES-1];
    assign time_cot       = held_cot[PARAM_STAGES-1];
    assign time_phi0      = held_phi0[FIT_STAGES-1];
    assign time_z0        = held_z0[FIT_STAGES-1];
    assign time_chi2_rphi = held_chi2_rphi[FIT_STAGES-1];
    assign time_chi2_rz   = held_chi2_rz[FIT_STAGES-1];
    assign time_mask      = held_mask[CANDIDATE_STAGES-1];
    assign time_region    = held_region[CANDIDATE_STAGES-1];

endmodule
