// ============================================================================
// tf_time_lane.sv : start-time fit of one velocity hypothesis
// ============================================================================

module tf_time_lane (
    input  logic               clk,
    input  logic               rst,

    // hit stream
    input  logic [16:0]        path_length,
    input  logic [15:0]        velocity,
    input  logic signed [12:0] hit_time,
    input  logic               hit_valid,
    input  logic [2:0]         sample_slot,

    // candidate steps, counted from p_valid
    input  logic               sample_first,
    input  logic               square_first,
    input  logic               sum_last,
    input  logic               sum_final,
    input  logic               square_last,
    input  logic               square_final,
    input  logic [21:19]       step,
    input  logic               six_hits,
    input  logic [13:0]        cut_tres,

    // result, t0 and dropped held until step 25, chi in step 24 only
    output logic signed [15:0] t0,
    output logic [16:0]        chi,
    output logic [2:0]         dropped
);

    // ------------------------------------------------------------------------
    // Samples, slot j in step 9 + j
    // ------------------------------------------------------------------------

    // the shifts and range limits below leave product bits unused
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [34:0] delay_product;
    /* verilator lint_on UNUSEDSIGNAL */

    // The path length is shared by the three lanes, so it takes the encoded
    // operand and the velocity of the lane fans out to the partial products.
    tf_mul #(
        .A_WIDTH (17),
        .B_WIDTH (18)
    ) u_delay (
        .clk     (clk),
        .a       ($signed({1'b0, velocity})),
        .b       ($signed({1'b0, path_length})),
        .product (delay_product)
    );

    logic signed [18:0] sample_raw;
    logic signed [13:0] sample;
    logic               sample_valid;

    assign sample_raw = 19'(hit_time) - $signed({2'b00, delay_product[32:16]});

    // An invalid slot gives a zero sample, so its sum and square terms need
    // no gating.
    always_ff @(posedge clk) begin
        if (!hit_valid) begin
            sample <= '0;
        end else if (sample_raw > 19'sd8191) begin
            sample <= 14'sd8191;
        end else if (sample_raw < -19'sd8192) begin
            sample <= -14'sd8192;
        end else begin
            sample <= sample_raw[13:0];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            sample_valid <= 1'b0;
        end else begin
            sample_valid <= hit_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Sums and extremes
    // ------------------------------------------------------------------------

    // The sums without x_max and without x_min are kept alongside S1: a new
    // extreme leaves the old S1 as the sum without it. The first sample
    // restarts every sum after the adders, off their paths.
    logic               seen;
    logic               seen_before;
    logic               take_max;
    logic               take_min;
    logic signed [16:0] sum_update;
    logic signed [16:0] sum;
    logic signed [16:0] rest_max;
    logic signed [16:0] rest_min;
    logic signed [13:0] sample_max;
    logic signed [13:0] sample_min;
    logic [2:0]         slot_max;
    logic [2:0]         slot_min;

    assign seen_before = seen & ~sample_first;
    assign take_max    = sample_valid & (~seen_before | (sample > sample_max));
    assign take_min    = sample_valid & (~seen_before | (sample < sample_min));
    assign sum_update  = sum + 17'(sample);

    always_ff @(posedge clk) begin
        if (sample_first) begin
            sum      <= 17'(sample);
            rest_max <= '0;
            rest_min <= '0;
        end else begin
            sum      <= sum_update;
            rest_max <= take_max ? sum : rest_max + 17'(sample);
            rest_min <= take_min ? sum : rest_min + 17'(sample);
        end
        if (take_max) begin
            sample_max <= sample;
            slot_max   <= sample_slot;
        end
        if (take_min) begin
            sample_min <= sample;
            slot_min   <= sample_slot;
        end
    end

    // ------------------------------------------------------------------------
    // Squares, slot j in step 11 + j
    // ------------------------------------------------------------------------

    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [27:0] square;
    /* verilator lint_on UNUSEDSIGNAL */

    tf_mul #(
        .A_WIDTH (14),
        .B_WIDTH (14)
    ) u_square (
        .clk     (clk),
        .a       (sample),
        .b       (sample),
        .product (square)
    );

    logic [1:0] update_max;
    logic [1:0] update_min;

    always_ff @(posedge clk) begin
        if (rst) begin
            update_max <= '0;
            update_min <= '0;
            seen       <= 1'b0;
        end else begin
            update_max <= {update_max[0], take_max};
            update_min <= {update_min[0], take_min};
            seen       <= seen_before | sample_valid;
        end
    end

    // S2 <= 6 * 2^26 fits 29 bits
    logic [28:0] square_term;
    logic [28:0] square_update;
    logic [28:0] square_sum;
    logic [28:0] square_rest_max;
    logic [28:0] square_rest_min;

    assign square_term   = 29'(square[26:0]);
    assign square_update = square_sum + square_term;

    always_ff @(posedge clk) begin
        if (square_first) begin
            square_sum      <= square_term;
            square_rest_max <= '0;
            square_rest_min <= '0;
        end else begin
            square_sum      <= square_update;
            square_rest_max <= update_max[1] ? square_sum : square_rest_max + square_term;
            square_rest_min <= update_min[1] ? square_sum : square_rest_min + square_term;
        end
    end

    // ------------------------------------------------------------------------
    // Variants: all hits, without x_max, without x_min
    // ------------------------------------------------------------------------

    // Each variant register takes its first value from the last update of
    // the sum, a cycle before the sum register holds it.
    logic signed [16:0] sum_next;
    logic signed [16:0] variant_sum;
    logic [28:0]        square_next;
    logic [28:0]        variant_square;

    always_ff @(posedge clk) begin
        if (sum_final) begin
            sum_next <= rest_min;
        end
        if (sum_last) begin
            variant_sum <= sum_update;
        end else if (sum_final) begin
            variant_sum <= rest_max;
        end else begin
            variant_sum <= sum_next;
        end
    end

    always_ff @(posedge clk) begin
        if (square_final) begin
            square_next <= square_rest_min;
        end
        if (square_last) begin
            variant_square <= square_update;
        end else if (square_final) begin
            variant_square <= square_rest_max;
        end else begin
            variant_square <= square_next;
        end
    end

    // refit thresholds, compared with t0_all in step 19
    logic signed [15:0] limit_max;
    logic signed [15:0] limit_min;
    logic signed [15:0] middle;
    logic [2:0]         hold_slot_max;
    logic [2:0]         hold_slot_min;
    logic signed [14:0] extreme_sum;

    assign extreme_sum = 15'(sample_max) + 15'(sample_min);

    always_ff @(posedge clk) begin
        if (sum_final) begin
            limit_max     <= 16'(sample_max) - $signed({2'b00, cut_tres});
            limit_min     <= 16'(sample_min) + $signed({2'b00, cut_tres});
            middle        <= 16'(extreme_sum >>> 1);
            hold_slot_max <= slot_max;
            hold_slot_min <= slot_min;
        end
    end

    // ------------------------------------------------------------------------
    // Spread N S2 - S1^2, steps 18 to 20
    // ------------------------------------------------------------------------

    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [33:0] sum_square;
    /* verilator lint_on UNUSEDSIGNAL */

    tf_mul #(
        .A_WIDTH (17),
        .B_WIDTH (17)
    ) u_sum_square (
        .clk     (clk),
        .a       (variant_sum),
        .b       (variant_sum),
        .product (sum_square)
    );

    // N = 4 + extra, with extra counted for the variant in the square register
    logic [1:0]  extra;
    logic [31:0] extra_square;
    logic [31:0] scaled_square;
    logic [31:0] sum_square_held;

    always_ff @(posedge clk) begin
        if (square_last) begin
            extra <= six_hits ? 2'd2 : 2'd1;
        end else begin
            extra <= six_hits ? 2'd1 : 2'd0;
        end
    end

    always_comb begin
        case (extra)
            2'd2:    extra_square = {2'b00, variant_square, 1'b0};
            2'd1:    extra_square = {3'b000, variant_square};
            default: extra_square = '0;
        endcase
    end

    always_ff @(posedge clk) begin
        scaled_square   <= {1'b0, variant_square, 2'b00} + extra_square;
        sum_square_held <= sum_square[31:0];
    end

    // N S2 < 2^32 and the spread is never negative, so 32 bits are exact.
    // Every variant saturates chi above 2^19, so the spread is clamped there.
    logic [31:0] spread_full;
    logic [18:0] spread;

    assign spread_full = scaled_square - sum_square_held;

    always_ff @(posedge clk) begin
        spread <= (spread_full[31:19] != '0) ? 19'h7FFFF : spread_full[18:0];
    end

    // ------------------------------------------------------------------------
    // Products with RECIP: t0 of the variants in steps 19 to 21, chi of the
    // chosen variant in step 24
    // ------------------------------------------------------------------------

    // The chi operand enters three cycles after the last t0 operand, so it
    // never meets the t0 operands of the next candidate six cycles later.
    logic [1:0]         variant;
    logic               chosen_all;
    logic               count_full;
    logic signed [16:0] sum_delayed;
    logic [18:0]        spread_kept;
    logic [18:0]        spread_chosen;
    logic signed [19:0] recip_operand;
    logic [16:0]        recip;

    assign chosen_all    = variant == 2'd0;
    assign count_full    = square_last | (step[21] & chosen_all);
    assign spread_chosen = (variant == 2'd2) ? spread : spread_kept;

    always_ff @(posedge clk) begin
        sum_delayed <= variant_sum;
        if (step[21]) begin
            recip_operand <= $signed({1'b0, spread_chosen});
        end else begin
            recip_operand <= 20'(sum_delayed);
        end
    end

    // RECIP(4) = 65536, RECIP(5) = 52429, RECIP(6) = 43691
    always_ff @(posedge clk) begin
        if (count_full == six_hits) begin
            recip <= count_full ? 17'd43691 : 17'd65536;
        end else begin
            recip <= 17'd52429;
        end
    end

    always_ff @(posedge clk) begin
        if (step[19] || (step[20] && !chosen_all)) begin
            spread_kept <= spread;
        end
    end

    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [37:0] recip_product;
    /* verilator lint_on UNUSEDSIGNAL */

    tf_mul #(
        .A_WIDTH (20),
        .B_WIDTH (18)
    ) u_recip (
        .clk     (clk),
        .a       (recip_operand),
        .b       ($signed({1'b0, recip})),
        .product (recip_product)
    );

    // ------------------------------------------------------------------------
    // Refit choice in step 19
    // ------------------------------------------------------------------------

    // |S1 * RECIP| < 2^32, so bits 33 to 18 hold t0 of every variant.
    logic signed [15:0] start_time;
    logic               refit_max;
    logic               refit_min;
    logic               drop_max;

    assign start_time = recip_product[33:18];
    assign refit_max  = start_time < limit_max;
    assign refit_min  = start_time > limit_min;
    assign drop_max   = start_time <= middle;

    always_ff @(posedge clk) begin
        if (step[19]) begin
            if (drop_max ? !refit_max : !refit_min) begin
                variant <= 2'd0;
                dropped <= 3'd7;
            end else if (drop_max) begin
                variant <= 2'd1;
                dropped <= hold_slot_max;
            end else begin
                variant <= 2'd2;
                dropped <= hold_slot_min;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (step[19] || (step[20] && variant == 2'd1) || (step[21] && variant == 2'd2)) begin
            t0 <= start_time;
        end
    end

    // chi of the chosen variant, before the limit to 65535
    assign chi = recip_product[34:18];

endmodule
