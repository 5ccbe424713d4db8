// ============================================================================
// tf_ingress.sv : candidate admission, calibration and missing-slot fill
// ============================================================================

module tf_ingress (
    input  logic                clk,
    input  logic                rst,
    input  logic                scan_en,
    input  logic                run,

    input  logic                hit_valid,
    input  logic [399:0]        hit_data,

    output logic [5:0]          cal_ce,
    output logic [47:0]         cal_addr,
    input  logic [191:0]        cal_rdata,

    output logic                pre_ce,
    output logic [5:0]          pre_addr,
    input  logic [255:0]        pre_rdata,

    output logic                ev_accept,
    output logic                ev_stopped,
    output logic                ev_interval,
    output logic                ev_hits,
    output logic                busy,

    output logic                a_valid,
    output logic                a_first,
    output logic signed [15:0]  a_phi,
    output logic signed [15:0]  a_z,
    output logic [11:0]         a_radius,
    output logic [11:0]         a_ideal,
    output logic signed [12:0]  a_time,
    output logic                a_hit,
    output logic [95:0]         a_coef,
    output logic [3:0]          a_region,
    output logic [2:0]          a_pattern,
    output logic [5:0]          a_mask,
    output logic signed [31:0]  a_offset_c,
    output logic signed [31:0]  a_offset_p,
    output logic signed [31:0]  a_offset_t,
    output logic signed [31:0]  a_offset_z
);

    // neighbours used to fill a missing slot
    function automatic int lower_slot(input int k);
        case (k)
            0:       return 1;
            1:       return 0;
            5:       return 3;
            default: return k - 1;
        endcase
    endfunction

    function automatic int upper_slot(input int k);
        case (k)
            0:       return 2;
            5:       return 4;
            default: return k + 1;
        endcase
    endfunction

    function automatic logic signed [15:0] saturate_16(input logic signed [23:0] value);
        if (value[23:15] != {9{value[23]}})
            return value[23] ? 16'sh8000 : 16'sh7fff;
        return value[15:0];
    endfunction

    function automatic logic signed [12:0] saturate_13(input logic signed [13:0] value);
        if (value[13] != value[12])
            return value[13] ? 13'sh1000 : 13'sh0fff;
        return value[12:0];
    endfunction

    // ------------------------------------------------------------------------
    // Port flip-flops
    // ------------------------------------------------------------------------

    logic         port_valid;
    logic [399:0] port_data;

    always_ff @(posedge clk) begin
        port_valid <= hit_valid;
        port_data  <= hit_data;
    end

    logic [5:0]         slot_valid;
    logic [7:0]         slot_module [6];
    logic signed [15:0] slot_phi    [6];
    logic signed [15:0] slot_z      [6];
    logic [11:0]        slot_radius [6];
    logic signed [12:0] slot_time   [6];

    always_comb begin
        for (int k = 0; k < 6; k++) begin
            slot_valid[k]  = port_data[4 + 66*k];
            slot_module[k] = port_data[4 + 66*k + 1  +: 8];
            slot_phi[k]    = port_data[4 + 66*k + 9  +: 16];
            slot_z[k]      = port_data[4 + 66*k + 25 +: 16];
            slot_radius[k] = port_data[4 + 66*k + 41 +: 12];
            slot_time[k]   = port_data[4 + 66*k + 53 +: 13];
        end
    end

    // ------------------------------------------------------------------------
    // Admission
    // ------------------------------------------------------------------------

    // phase[k] is high k cycles after an accepted candidate
    logic [10:1] phase;
    logic [5:0]  port_missing;
    logic        enough_hits;
    logic        ready;
    logic        accept;

    assign port_missing = ~slot_valid;
    assign enough_hits  = (port_missing & (port_missing - 6'd1)) == 6'd0;
    assign ready        = ~|phase[5:1];
    assign accept       = port_valid & run & ready & enough_hits;

    always_ff @(posedge clk) begin
        if (rst) begin
            phase       <= '0;
            ev_stopped  <= 1'b0;
            ev_interval <= 1'b0;
            ev_hits     <= 1'b0;
        end else begin
            phase       <= {phase[9:1], accept};
            ev_stopped  <= port_valid & ~run;
            ev_interval <= port_valid & run & ~ready;
            ev_hits     <= port_valid & run & ready & ~enough_hits;
        end
    end

    assign ev_accept = phase[1];

    // ------------------------------------------------------------------------
    // Calibration reads and capture
    // ------------------------------------------------------------------------

    always_comb begin
        for (int k = 0; k < 6; k++) begin
            cal_ce[k]          = accept & slot_valid[k];
            cal_addr[8*k +: 8] = slot_module[k];
        end
    end

    logic               capture_clk;
    logic [3:0]         capture_region;
    logic [5:0]         capture_valid;
    logic signed [15:0] capture_phi    [6];
    logic signed [15:0] capture_z      [6];
    logic [11:0]        capture_radius [6];
    logic signed [12:0] capture_time   [6];

    tf_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        capture_region <= port_data[3:0];
        capture_valid  <= slot_valid;
        for (int k = 0; k < 6; k++) begin
            capture_phi[k]    <= slot_phi[k];
            capture_z[k]      <= slot_z[k];
            capture_radius[k] <= slot_radius[k];
            capture_time[k]   <= slot_time[k];
        end
    end

    // ------------------------------------------------------------------------
    // Calibration offsets
    // ------------------------------------------------------------------------

    logic               calib_clk;
    logic signed [15:0] calib_phi  [6];
    logic signed [15:0] calib_z    [6];
    logic signed [12:0] calib_time [6];

    tf_clock_gate u_calib_gate (
        .clk         (clk),
        .enable      (phase[1]),
        .test_enable (scan_en),
        .gated_clk   (calib_clk)
    );

    always_ff @(posedge calib_clk) begin
        for (int k = 0; k < 6; k++) begin
            calib_phi[k]  <= saturate_16(24'(capture_phi[k]) + 24'($signed(cal_rdata[32*k +: 12])));
            calib_z[k]    <= saturate_16(24'(capture_z[k]) + 24'($signed(cal_rdata[32*k + 12 +: 12])));
            calib_time[k] <= saturate_13(14'(capture_time[k]) + 14'($signed(cal_rdata[32*k + 24 +: 8])));
        end
    end

    // ------------------------------------------------------------------------
    // Pre-estimate word reads
    // ------------------------------------------------------------------------

    // word 3 in phase 1, then words 0, 1 and 2 in phases 3, 4 and 6
    assign pre_ce   = phase[1] | phase[3] | phase[4] | phase[6];
    assign pre_addr = {capture_region, phase[1] | phase[6], phase[1] | phase[4]};

    // ------------------------------------------------------------------------
    // Missing-slot fill
    // ------------------------------------------------------------------------

    logic [5:0]         missing;
    logic signed [15:0] lower_phi;
    logic signed [15:0] lower_z;
    logic signed [15:0] upper_phi;
    logic signed [15:0] upper_z;
    logic signed [15:0] word_weight;

    assign missing = ~capture_valid;

    always_comb begin
        lower_phi   = '0;
        lower_z     = '0;
        upper_phi   = '0;
        upper_z     = '0;
        word_weight = '0;
        for (int k = 0; k < 6; k++) begin
            lower_phi   = lower_phi   | ({16{missing[k]}} & calib_phi[lower_slot(k)]);
            lower_z     = lower_z     | ({16{missing[k]}} & calib_z[lower_slot(k)]);
            upper_phi   = upper_phi   | ({16{missing[k]}} & calib_phi[upper_slot(k)]);
            upper_z     = upper_z     | ({16{missing[k]}} & calib_z[upper_slot(k)]);
            word_weight = word_weight | ({16{missing[k]}} & pre_rdata[72 + 16*k +: 16]);
        end
    end

    // The multiplier inputs stay constant from phase 3 to 8, so the products
    // hold from phase 5 to 10 while the stream passes the missing slot.
    logic signed [15:0] fill_weight;
    logic signed [16:0] fill_diff_phi;
    logic signed [16:0] fill_diff_z;
    logic [11:0]        ideal [6];

    always_ff @(posedge clk) begin
        if (phase[2]) begin
            fill_weight   <= word_weight;
            fill_diff_phi <= 17'(upper_phi) - 17'(lower_phi);
            fill_diff_z   <= 17'(upper_z) - 17'(lower_z);
            for (int k = 0; k < 6; k++)
                ideal[k] <= pre_rdata[12*k +: 12];
        end
    end

    logic signed [15:0] fill_base_phi;
    logic signed [15:0] fill_base_z;

    always_ff @(posedge clk) begin
        if (phase[4]) begin
            fill_base_phi <= lower_phi;
            fill_base_z   <= lower_z;
        end
    end

    logic signed [32:0] fill_product_phi;
    logic signed [32:0] fill_product_z;
    logic signed [15:0] fill_phi;
    logic signed [15:0] fill_z;

    tf_mul #(.A_WIDTH(16), .B_WIDTH(17)) u_fill_phi (
        .clk     (clk),
        .a       (fill_weight),
        .b       (fill_diff_phi),
        .product (fill_product_phi)
    );

    tf_mul #(.A_WIDTH(16), .B_WIDTH(17)) u_fill_z (
        .clk     (clk),
        .a       (fill_weight),
        .b       (fill_diff_z),
        .product (fill_product_z)
    );

    assign fill_phi = saturate_16(24'(fill_base_phi) + 24'(fill_product_phi >>> 13));
    assign fill_z   = saturate_16(24'(fill_base_z) + 24'(fill_product_z >>> 13));

    // ------------------------------------------------------------------------
    // Coefficient words
    // ------------------------------------------------------------------------

    // outer_coef holds word 0 in phases 5 to 7 and word 2 in phases 8 to 10
    logic         outer_clk;
    logic         middle_clk;
    logic [191:0] outer_coef;
    logic [191:0] middle_coef;

    tf_clock_gate u_outer_gate (
        .clk         (clk),
        .enable      (phase[4] | phase[7]),
        .test_enable (scan_en),
        .gated_clk   (outer_clk)
    );

    tf_clock_gate u_middle_gate (
        .clk         (clk),
        .enable      (phase[5]),
        .test_enable (scan_en),
        .gated_clk   (middle_clk)
    );

    always_ff @(posedge outer_clk) begin
        outer_coef <= pre_rdata[191:0];
    end

    always_ff @(posedge middle_clk) begin
        middle_coef <= pre_rdata[191:0];
        a_offset_t  <= pre_rdata[223:192];
        a_offset_z  <= pre_rdata[255:224];
    end

    always_ff @(posedge clk) begin
        if (phase[4]) begin
            a_offset_c <= pre_rdata[223:192];
            a_offset_p <= pre_rdata[255:224];
        end
    end

    // ------------------------------------------------------------------------
    // Late slots
    // ------------------------------------------------------------------------

    // The calibrated values are overwritten by the next candidate after
    // phase 7 and the capture after phase 6, so the later slots are copied.
    logic               late_clk;
    logic signed [15:0] late_phi    [3:5];
    logic signed [15:0] late_z      [3:5];
    logic signed [12:0] late_time   [3:5];
    logic [11:0]        late_radius [2:5];
    logic [5:2]         late_valid;
    logic [11:0]        late_ideal  [4:5];

    tf_clock_gate u_late_gate (
        .clk         (clk),
        .enable      (phase[6]),
        .test_enable (scan_en),
        .gated_clk   (late_clk)
    );

    always_ff @(posedge late_clk) begin
        for (int k = 3; k < 6; k++) begin
            late_phi[k]  <= calib_phi[k];
            late_z[k]    <= calib_z[k];
            late_time[k] <= calib_time[k];
        end
        for (int k = 2; k < 6; k++) begin
            late_radius[k] <= capture_radius[k];
            late_valid[k]  <= capture_valid[k];
        end
        for (int k = 4; k < 6; k++)
            late_ideal[k] <= ideal[k];
    end

    // ------------------------------------------------------------------------
    // Hit stream
    // ------------------------------------------------------------------------

    logic signed [15:0] source_phi    [6];
    logic signed [15:0] source_z      [6];
    logic signed [12:0] source_time   [6];
    logic [11:0]        source_radius [6];
    logic [5:0]         source_valid;
    logic [11:0]        source_ideal  [6];
    logic [95:0]        source_coef   [6];

    always_comb begin
        for (int k = 0; k < 3; k++) begin
            source_phi[k]  = calib_phi[k];
            source_z[k]    = calib_z[k];
            source_time[k] = calib_time[k];
        end
        for (int k = 3; k < 6; k++) begin
            source_phi[k]  = late_phi[k];
            source_z[k]    = late_z[k];
            source_time[k] = late_time[k];
        end
        for (int k = 0; k < 2; k++) begin
            source_radius[k] = capture_radius[k];
            source_valid[k]  = capture_valid[k];
        end
        for (int k = 2; k < 6; k++) begin
            source_radius[k] = late_radius[k];
            source_valid[k]  = late_valid[k];
        end
        for (int k = 0; k < 4; k++)
            source_ideal[k] = ideal[k];
        for (int k = 4; k < 6; k++)
            source_ideal[k] = late_ideal[k];
    end

    assign source_coef[0] = outer_coef[95:0];
    assign source_coef[1] = outer_coef[191:96];
    assign source_coef[2] = middle_coef[95:0];
    assign source_coef[3] = middle_coef[191:96];
    assign source_coef[4] = outer_coef[95:0];
    assign source_coef[5] = outer_coef[191:96];

    // slot k is loaded in phase 5 + k
    logic [5:0]         slot_phase;
    logic signed [15:0] pick_phi;
    logic signed [15:0] pick_z;
    logic signed [12:0] pick_time;
    logic [11:0]        pick_radius;
    logic               pick_valid;
    logic [11:0]        pick_ideal;
    logic [95:0]        pick_coef;

    assign slot_phase = phase[10:5];

    always_comb begin
        pick_phi    = '0;
        pick_z      = '0;
        pick_time   = '0;
        pick_radius = '0;
        pick_valid  = 1'b0;
        pick_ideal  = '0;
        pick_coef   = '0;
        for (int k = 0; k < 6; k++) begin
            pick_phi    = pick_phi    | ({16{slot_phase[k]}} & source_phi[k]);
            pick_z      = pick_z      | ({16{slot_phase[k]}} & source_z[k]);
            pick_time   = pick_time   | ({13{slot_phase[k]}} & source_time[k]);
            pick_radius = pick_radius | ({12{slot_phase[k]}} & source_radius[k]);
            pick_valid  = pick_valid  | (slot_phase[k] & source_valid[k]);
            pick_ideal  = pick_ideal  | ({12{slot_phase[k]}} & source_ideal[k]);
            pick_coef   = pick_coef   | ({96{slot_phase[k]}} & source_coef[k]);
        end
    end

    always_ff @(posedge clk) begin
        a_phi    <= pick_valid ? pick_phi : fill_phi;
        a_z      <= pick_valid ? pick_z : fill_z;
        a_radius <= pick_valid ? pick_radius : pick_ideal;
        a_time   <= pick_valid ? pick_time : 13'sd0;
        a_hit    <= pick_valid;
        a_ideal  <= pick_ideal;
        a_coef   <= pick_coef;
    end

    always_ff @(posedge clk) begin
        if (phase[5]) begin
            a_region  <= capture_region;
            a_mask    <= capture_valid;
            a_pattern <= {missing[3] | missing[4] | missing[5],
                          missing[1] | missing[2] | missing[5],
                          missing[0] | missing[2] | missing[4]};
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            a_valid <= 1'b0;
            a_first <= 1'b0;
        end else begin
            a_valid <= |slot_phase;
            a_first <= phase[5];
        end
    end

    assign busy = |phase | a_valid;

endmodule
