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
    input  logic               sum_final,
    input  logic               square_final,
    input  logic [20:18]       step,
    input  logic               six_hits,
    input  logic [13:0]        cut_tres,

    // result, t0 and dropped held until step 24, chi in step 23 only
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

    tf_mul #(
        .A_WIDTH (18),
        .B_WIDTH (17)
    ) u_delay (
        .clk     (clk),
        .a       ($signed({1'b0, path_length})),
        .b       ($signed({1'b0, velocity})),
        .product (delay_product)
    );

    logic signed [18:0] sample_raw;
    logic signed [13:0] sample;
    logic               sample_valid;

    assign sample_raw = 19'(hit_time) - $signed({2'b00, delay_product[32:16]});

    always_ff @(posedge clk) begin
        if (sample_raw > 19'sd8191) begin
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
    // extreme leaves the old S1 as the sum without it.
    logic               seen;
    logic               seen_before;
    logic               take_max;
    logic               take_min;
    logic signed [16:0] addend;
    logic signed [16:0] sum_base;
    logic signed [16:0] rest_max_base;
    logic signed [16:0] rest_min_base;
    logic signed [16:0] sum;
    logic signed [16:0] rest_max;
    logic signed [16:0] rest_min;
    logic signed [13:0] sample_max;
    logic signed [13:0] sample_min;
    logic [2:0]         slot_max;
    logic [2:0]         slot_min;

    assign seen_before   = seen & ~sample_first;
    assign take_max      = sample_valid & (~seen_before | (sample > sample_max));
    assign take_min      = sample_valid & (~seen_before | (sample < sample_min));
    assign addend        = sample_valid ? 17'(sample) : 17'sd0;
    assign sum_base      = sample_first ? 17'sd0 : sum;
    assign rest_max_base = sample_first ? 17'sd0 : rest_max;
    assign rest_min_base = sample_first ? 17'sd0 : rest_min;

    always_ff @(posedge clk) begin
        sum      <= sum_base + addend;
        rest_max <= take_max ? sum_base : rest_max_base + addend;
        rest_min <= take_min ? sum_base : rest_min_base + addend;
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

    logic [1:0] square_valid;
    logic [1:0] update_max;
    logic [1:0] update_min;

    always_ff @(posedge clk) begin
        if (rst) begin
            square_valid <= '0;
            update_max   <= '0;
            update_min   <= '0;
            seen         <= 1'b0;
        end else begin
            square_valid <= {square_valid[0], sample_valid};
            update_max   <= {update_max[0], take_max};
            update_min   <= {update_min[0], take_min};
            seen         <= seen_before | sample_valid;
        end
    end

    // S2 <= 6 * 2^26 fits 29 bits
    logic [28:0] square_addend;
    logic [28:0] square_sum_base;
    logic [28:0] square_max_base;
    logic [28:0] square_min_base;
    logic [28:0] square_sum;
    logic [28:0] square_rest_max;
    logic [28:0] square_rest_min;

    assign square_addend   = square_valid[1] ? 29'(square[26:0]) : 29'd0;
    assign square_sum_base = square_first ? 29'd0 : square_sum;
    assign square_max_base = square_first ? 29'd0 : square_rest_max;
    assign square_min_base = square_first ? 29'd0 : square_rest_min;

    always_ff @(posedge clk) begin
        square_sum      <= square_sum_base + square_addend;
        square_rest_max <= update_max[1] ? square_sum_base : square_max_base + square_addend;
        square_rest_min <= update_min[1] ? square_sum_base : square_min_base + square_addend;
    end

    // ------------------------------------------------------------------------
    // Variants in steps 15 to 17: all hits, without x_max, without x_min
    // ------------------------------------------------------------------------

    logic signed [16:0] sum_hold;
    logic signed [16:0] sum_next;
    logic signed [16:0] variant_sum;

    always_ff @(posedge clk) begin
        if (sum_final) begin
            sum_hold <= rest_max;
            sum_next <= rest_min;
        end else begin
            sum_hold <= sum_next;
        end
    end

    assign variant_sum = sum_final ? sum : sum_hold;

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

    // refit thresholds, compared with t0_all in step 18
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
    // Spread N S2 - S1^2 in steps 17 to 19
    // ------------------------------------------------------------------------

    logic [28:0] square_hold;
    logic [28:0] square_next;
    logic [28:0] variant_square;
    logic        variant_six;
    logic        variant_five;

    always_ff @(posedge clk) begin
        if (square_final) begin
            square_hold <= square_rest_max;
            square_next <= square_rest_min;
        end else begin
            square_hold <= square_next;
        end
    end

    assign variant_square = square_final ? square_sum : square_hold;
    assign variant_six    = square_final & six_hits;
    assign variant_five   = square_final ? ~six_hits : six_hits;

    // N S2 < 2^32 and the spread is never negative, so 32 bits are exact.
    // Every variant saturates chi above 2^19, so the spread is clamped there.
    logic [31:0] scaled_square;
    logic [31:0] spread_full;
    logic [18:0] spread;
    logic [18:0] spread_kept;

    always_comb begin
        if (variant_six) begin
            scaled_square = {1'b0, variant_square, 2'b00} + {2'b00, variant_square, 1'b0};
        end else if (variant_five) begin
            scaled_square = {1'b0, variant_square, 2'b00} + {3'b000, variant_square};
        end else begin
            scaled_square = {1'b0, variant_square, 2'b00};
        end
    end

    assign spread_full = scaled_square - sum_square[31:0];

    always_ff @(posedge clk) begin
        spread <= (spread_full[31:19] != '0) ? 19'h7FFFF : spread_full[18:0];
    end

    // ------------------------------------------------------------------------
    // Products with RECIP: t0 of the variants in steps 15 to 17, chi of the
    // chosen variant in step 20
    // ------------------------------------------------------------------------

    logic [1:0]         variant;
    logic               chosen_all;
    logic               count_full;
    logic signed [19:0] recip_value;
    logic [1:0]         recip_factor;   // m = 0, 3 or 5

    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [35:0] recip_product;
    /* verilator lint_on UNUSEDSIGNAL */

    assign chosen_all  = variant == 2'd0;
    assign count_full  = sum_final | (step[20] & chosen_all);
    assign recip_value = step[20] ? $signed({1'b0, (variant == 2'd2) ? spread : spread_kept}) : 20'(variant_sum);

    always_comb begin
        if (count_full) begin
            recip_factor = six_hits ? 2'd2 : 2'd1;
        end else begin
            recip_factor = six_hits ? 2'd1 : 2'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (step[18] || (step[19] && !chosen_all)) begin
            spread_kept <= spread;
        end
    end

    // RECIP(N) = 65536 - m * 4369 with m = 0, 3 or 5, and 4369 = 17 * 257,
    // so the product takes three adders instead of a multiplier.
    logic signed [19:0] recip_value_1;
    logic signed [19:0] recip_value_2;
    logic signed [22:0] times_m;
    logic signed [27:0] times_17m;

    always_ff @(posedge clk) begin
        recip_value_1 <= recip_value;
        case (recip_factor)
            2'd1:    times_m <= 23'(recip_value) + (23'(recip_value) <<< 1);
            2'd2:    times_m <= 23'(recip_value) + (23'(recip_value) <<< 2);
            default: times_m <= '0;
        endcase
    end

    always_ff @(posedge clk) begin
        recip_value_2 <= recip_value_1;
        times_17m     <= 28'(times_m) + (28'(times_m) <<< 4);
    end

    always_ff @(posedge clk) begin
        recip_product <= (36'(recip_value_2) <<< 16) - 36'(times_17m) - (36'(times_17m) <<< 8);
    end

    // ------------------------------------------------------------------------
    // Refit choice in step 18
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
        if (step[18]) begin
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
        if (step[18] || (step[19] && variant == 2'd1) || (step[20] && variant == 2'd2)) begin
            t0 <= start_time;
        end
    end

    // chi of the chosen variant, before the limit to 65535
    assign chi = recip_product[34:18];

endmodule
