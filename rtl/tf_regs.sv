// ============================================================================
// tf_regs.sv : registers, counters, velocity table and host memory access
// ============================================================================

module tf_regs (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    // bridge, main side
    input  logic         request,
    input  logic [13:0]  request_address,
    input  logic         request_write,
    input  logic [31:0]  request_wdata,
    output logic         response,
    output logic [31:0]  response_rdata,
    output logic         response_error,

    // control and configuration
    input  logic         busy,
    output logic         run,
    output logic [14:0]  pt_thresh,
    output logic [10:0]  cut_rphi,
    output logic [10:0]  cut_rz,
    output logic [10:0]  cut_t,
    output logic [13:0]  cut_tres,

    // velocity table
    input  logic [5:0]   vel_bin,
    output logic [47:0]  vel_data,

    // events
    input  logic         ev_accept,
    input  logic         ev_stopped,
    input  logic         ev_interval,
    input  logic         ev_hits,
    input  logic         ev_cut,
    input  logic         ev_result,

    // host access to the macros
    output logic [5:0]   host_cal_ce,
    output logic [5:0]   host_cal_we,
    output logic [7:0]   host_cal_addr,
    output logic [31:0]  host_cal_wdata,
    input  logic [191:0] cal_rdata,
    output logic         host_pre_ce,
    output logic         host_pre_we,
    output logic [5:0]   host_pre_addr,
    output logic [255:0] host_pre_wdata,
    input  logic [255:0] pre_rdata,
    output logic [11:0]  host_fit_ce,
    output logic [11:0]  host_fit_we,
    output logic [7:0]   host_fit_addr,
    output logic [63:0]  host_fit_wdata,
    input  logic [767:0] fit_rdata
);

    // word addresses (byte address bits 15:2)
    localparam logic [13:0] CTRL_WORD         = 14'h0000;
    localparam logic [13:0] STATUS_WORD       = 14'h0001;
    localparam logic [13:0] PT_THRESH_WORD    = 14'h0004;
    localparam logic [13:0] CUT_RPHI_WORD     = 14'h0005;
    localparam logic [13:0] CUT_RZ_WORD       = 14'h0006;
    localparam logic [13:0] CUT_T_WORD        = 14'h0007;
    localparam logic [13:0] CUT_TRES_WORD     = 14'h0008;
    localparam logic [13:0] CNT_ACCEPTED_WORD = 14'h0010;
    localparam logic [13:0] CNT_STOPPED_WORD  = 14'h0011;
    localparam logic [13:0] CNT_INTERVAL_WORD = 14'h0012;
    localparam logic [13:0] CNT_HITS_WORD     = 14'h0013;
    localparam logic [13:0] CNT_CUT_WORD      = 14'h0014;
    localparam logic [13:0] CNT_RESULTS_WORD  = 14'h0015;

    localparam int         COUNTERS   = 6;
    localparam int         PRE_PARTS  = 8;
    localparam int         FIT_MACROS = 12;

    // staging target code of u_pre, after the fit macros 0 to 11
    localparam logic [3:0] PRE_TARGET = 4'd12;

    // decode
    logic        register_hit;
    logic        register_readonly;
    logic        register_config;
    logic [31:0] register_rdata;
    logic        table_hit;
    logic        cal_hit;
    logic        pre_hit;
    logic        fit_hit;
    logic        memory_hit;
    logic        protected_hit;
    logic        stopped;
    logic        denied;
    logic        legal;
    logic        register_write;

    // fields
    logic [5:0]  table_bin;
    logic [1:0]  table_hypothesis;
    logic [2:0]  cal_layer;
    logic [2:0]  pre_part;
    logic [3:0]  fit_macro;
    logic        fit_part;
    logic [5:0]  cal_select;
    logic [11:0] fit_select;

    // counters
    logic                 busy_held;
    logic [31:0]          counter [COUNTERS];
    logic [COUNTERS-1:0]  events;
    logic                 counter_clear;

    // velocity table
    logic [15:0] velocity [64][3];
    logic        table_write;
    logic        table_read;
    logic [5:0]  table_read_bin;
    logic [15:0] table_word;

    // staging register
    logic [223:0] stage_data;
    logic [6:0]   stage_arrived;
    logic [3:0]   stage_target;
    logic [7:0]   stage_word;
    logic [3:0]   part_target;
    logic [7:0]   part_word;
    logic [6:0]   part_select;
    logic         part_same_word;
    logic         wide_last;
    logic         wide_part_write;
    logic         wide_last_write;
    logic         stage_complete;
    logic         commit;

    // memory access
    logic         memory_read;
    logic         cal_start;
    logic         pre_start;
    logic         fit_start;
    logic         host_write;
    logic         read_step_1;
    logic         read_step_2;
    logic         read_done;
    logic [31:0]  cal_word;
    logic [31:0]  pre_word;
    logic [31:0]  fit_word;
    logic [31:0]  macro_word;
    logic         response_next;
    logic         answer_valid;
    logic         answer_error;
    logic         answer_table;
    logic         answer_table_read;
    logic [5:0]   answer_bin;
    logic [1:0]   answer_hypothesis;
    logic [31:0]  answer_register;
    logic         error_next;
    logic [31:0]  rdata_next;

    // ========================================================================
    // Address decode
    // ========================================================================

    assign table_bin        = request_address[7:2];
    assign table_hypothesis = request_address[1:0];
    assign cal_layer        = request_address[10:8];
    assign pre_part         = request_address[2:0];
    assign fit_macro        = request_address[12:9];
    assign fit_part         = request_address[0];

    assign table_hit = (request_address[13:8] == 6'b000100) & (table_hypothesis != 2'd3);
    assign cal_hit   = (request_address[13:11] == 3'b001) & (cal_layer < 3'd6);
    assign pre_hit   = request_address[13:9] == 5'b01000;
    assign fit_hit   = request_address[13] & (fit_macro < 4'd12);

    assign memory_hit    = cal_hit | pre_hit | fit_hit;
    assign protected_hit = register_config | table_hit | memory_hit;
    // The pipeline's busy flag is registered once before it gates anything,
    // so DRAINED lags the last token by one cycle. Run is already low by then,
    // so no candidate can be admitted in that cycle.
    always_ff @(posedge clk) begin
        if (rst)
            busy_held <= 1'b0;
        else
            busy_held <= busy;
    end

    assign stopped       = ~run & ~busy_held;

    // registers
    always_comb begin
        register_hit      = 1'b1;
        register_readonly = 1'b0;
        register_config   = 1'b0;
        register_rdata    = '0;
        case (request_address)
            CTRL_WORD: begin
                register_rdata = {31'd0, run};
            end
            STATUS_WORD: begin
                register_readonly = 1'b1;
                register_rdata    = {30'd0, ~busy_held, run};
            end
            PT_THRESH_WORD: begin
                register_config = 1'b1;
                register_rdata  = {17'd0, pt_thresh};
            end
            CUT_RPHI_WORD: begin
                register_config = 1'b1;
                register_rdata  = {21'd0, cut_rphi};
            end
            CUT_RZ_WORD: begin
                register_config = 1'b1;
                register_rdata  = {21'd0, cut_rz};
            end
            CUT_T_WORD: begin
                register_config = 1'b1;
                register_rdata  = {21'd0, cut_t};
            end
            CUT_TRES_WORD: begin
                register_config = 1'b1;
                register_rdata  = {18'd0, cut_tres};
            end
            CNT_ACCEPTED_WORD: begin
                register_readonly = 1'b1;
                register_rdata    = counter[0];
            end
            CNT_STOPPED_WORD: begin
                register_readonly = 1'b1;
                register_rdata    = counter[1];
            end
            CNT_INTERVAL_WORD: begin
                register_readonly = 1'b1;
                register_rdata    = counter[2];
            end
            CNT_HITS_WORD: begin
                register_readonly = 1'b1;
                register_rdata    = counter[3];
            end
            CNT_CUT_WORD: begin
                register_readonly = 1'b1;
                register_rdata    = counter[4];
            end
            CNT_RESULTS_WORD: begin
                register_readonly = 1'b1;
                register_rdata    = counter[5];
            end
            default: begin
                register_hit = 1'b0;
            end
        endcase
    end

    // access check
    // Tables, memories and configuration registers are checked here, when
    // the request arrives, against the fitter being stopped and drained.
    assign denied = ~(register_hit | table_hit | memory_hit)
                  | (request_write & register_readonly)
                  | (protected_hit & ~stopped);
    assign legal          = request & ~denied;
    assign register_write = legal & request_write & register_hit;

    // ========================================================================
    // Control and configuration
    // ========================================================================

    assign counter_clear = register_write & (request_address == CTRL_WORD) & request_wdata[1];

    always_ff @(posedge clk) begin
        if (rst) begin
            run       <= 1'b0;
            pt_thresh <= '0;
            cut_rphi  <= '0;
            cut_rz    <= '0;
            cut_t     <= '0;
            cut_tres  <= '0;
        end
        else begin
            if (register_write && request_address == CTRL_WORD)
                run <= request_wdata[0];
            if (register_write && request_address == PT_THRESH_WORD)
                pt_thresh <= request_wdata[14:0];
            if (register_write && request_address == CUT_RPHI_WORD)
                cut_rphi <= request_wdata[10:0];
            if (register_write && request_address == CUT_RZ_WORD)
                cut_rz <= request_wdata[10:0];
            if (register_write && request_address == CUT_T_WORD)
                cut_t <= request_wdata[10:0];
            if (register_write && request_address == CUT_TRES_WORD)
                cut_tres <= request_wdata[13:0];
        end
    end

    // ========================================================================
    // Counters
    // ========================================================================

    assign events = {ev_result, ev_cut, ev_hits, ev_interval, ev_stopped, ev_accept};

    // A clear in the cycle of an event wins, and the event is lost.
    always_ff @(posedge clk) begin
        for (int i = 0; i < COUNTERS; i++) begin
            if (rst | counter_clear)
                counter[i] <= '0;
            else if (events[i] & ~&counter[i])
                counter[i] <= counter[i] + 32'd1;
        end
    end

    // ========================================================================
    // Velocity table
    // ========================================================================

    assign table_write = legal & request_write & table_hit;
    assign table_read  = legal & ~request_write & table_hit;

    // One gate per entry keeps the 3,072 table flip-flops free of hold
    // multiplexers.
    for (genvar b = 0; b < 64; b++) begin : g_table_bin
        for (genvar h = 0; h < 3; h++) begin : g_table_entry
            logic        entry_clk;
            logic [15:0] entry;

            tf_clock_gate u_gate (
                .clk         (clk),
                .enable      (table_write & (table_bin == 6'(b)) & (table_hypothesis == 2'(h))),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always_ff @(posedge entry_clk) begin
                entry <= request_wdata[15:0];
            end

            assign velocity[b][h] = entry;
        end
    end

    // A host read borrows the read port of the time fit. It is granted only
    // while the fitter is stopped and drained, when the time fit reads nothing.
    // A host read of the table uses the read port one cycle after its
    // request, from registered selects.
    assign table_read_bin = answer_table_read ? answer_bin : vel_bin;
    assign vel_data       = {velocity[table_read_bin][2], velocity[table_read_bin][1], velocity[table_read_bin][0]};

    assign table_word = (answer_hypothesis == 2'd2) ? vel_data[47:32]
                      : (answer_hypothesis == 2'd1) ? vel_data[31:16]
                      : vel_data[15:0];

    // ========================================================================
    // Wide-word staging
    // ========================================================================

    // parts of one word of u_pre or of a fit macro
    assign part_target = pre_hit ? PRE_TARGET : fit_macro;
    assign part_word   = pre_hit ? {2'b00, request_address[8:3]} : request_address[8:1];
    assign wide_last   = pre_hit ? (pre_part == 3'(PRE_PARTS - 1)) : fit_part;

    always_comb begin
        for (int p = 0; p < 7; p++)
            part_select[p] = pre_hit ? (pre_part == 3'(p)) : (p == 0);
    end

    assign part_same_word  = (stage_target == part_target) & (stage_word == part_word);
    assign wide_part_write = legal & request_write & (pre_hit | fit_hit) & ~wide_last;
    assign wide_last_write = legal & request_write & (pre_hit | fit_hit) & wide_last;
    assign stage_complete  = part_same_word & (pre_hit ? (&stage_arrived) : stage_arrived[0]);
    assign commit          = wide_last_write & stage_complete;

    // arrival flags
    // A part for another word clears the flags first, so the parts of two
    // interleaved words never commit together.
    always_ff @(posedge clk) begin
        if (rst)
            stage_arrived <= '0;
        else if (wide_last_write)
            stage_arrived <= '0;
        else if (wide_part_write)
            stage_arrived <= (part_same_word ? stage_arrived : 7'd0) | part_select;
    end

    always_ff @(posedge clk) begin
        if (wide_part_write) begin
            stage_target <= part_target;
            stage_word   <= part_word;
            for (int p = 0; p < 7; p++) begin
                if (part_select[p])
                    stage_data[32*p +: 32] <= request_wdata;
            end
        end
    end

    // ========================================================================
    // Macro access
    // ========================================================================

    always_comb begin
        for (int l = 0; l < 6; l++)
            cal_select[l] = cal_layer == 3'(l);
        for (int m = 0; m < FIT_MACROS; m++)
            fit_select[m] = fit_macro == 4'(m);
    end

    assign memory_read = legal & ~request_write & memory_hit;
    assign cal_start   = legal & cal_hit;
    assign pre_start   = pre_hit & (memory_read | commit);
    assign fit_start   = fit_hit & (memory_read | commit);

    // enables, one cycle after the request
    always_ff @(posedge clk) begin
        if (rst) begin
            host_cal_ce <= '0;
            host_pre_ce <= 1'b0;
            host_fit_ce <= '0;
            host_write  <= 1'b0;
            read_step_1 <= 1'b0;
            read_step_2 <= 1'b0;
            read_done   <= 1'b0;
        end
        else begin
            host_cal_ce <= cal_start ? cal_select : 6'd0;
            host_pre_ce <= pre_start;
            host_fit_ce <= fit_start ? fit_select : 12'd0;
            host_write  <= (cal_start & request_write) | commit;
            read_step_1 <= memory_read;
            read_step_2 <= read_step_1;
            read_done   <= read_step_2;
        end
    end

    // Address and write data come from the request capture in the bridge,
    // which holds them until the next request.
    assign host_cal_we    = {6{host_write}};
    assign host_pre_we    = host_write;
    assign host_fit_we    = {12{host_write}};
    assign host_cal_addr  = request_address[7:0];
    assign host_pre_addr  = request_address[8:3];
    assign host_fit_addr  = request_address[8:1];
    assign host_cal_wdata = request_wdata;
    assign host_pre_wdata = {request_wdata, stage_data};
    assign host_fit_wdata = {request_wdata, stage_data[31:0]};

    // read data, valid in the cycle after the macro read
    always_comb begin
        cal_word = '0;
        for (int l = 0; l < 6; l++) begin
            if (cal_select[l])
                cal_word = cal_rdata[32*l +: 32];
        end
        pre_word = '0;
        for (int p = 0; p < PRE_PARTS; p++) begin
            if (pre_part == 3'(p))
                pre_word = pre_rdata[32*p +: 32];
        end
        fit_word = '0;
        for (int m = 0; m < FIT_MACROS; m++) begin
            if (fit_select[m])
                fit_word = fit_part ? fit_rdata[64*m+32 +: 32] : fit_rdata[64*m +: 32];
        end
    end

    always_ff @(posedge clk) begin
        if (read_step_2) begin
            if (cal_hit)
                macro_word <= cal_word;
            else if (pre_hit)
                macro_word <= pre_word;
            else
                macro_word <= fit_word;
        end
    end

    // ========================================================================
    // Response
    // ========================================================================

    // Register and table accesses answer two cycles after the request, macro
    // reads four cycles after it. The request cycle only decodes, and the
    // read multiplexers work on its registered selects in the next cycle.
    always_ff @(posedge clk) begin
        if (rst) begin
            answer_valid      <= 1'b0;
            answer_table_read <= 1'b0;
        end
        else begin
            answer_valid      <= request & ~memory_read;
            answer_table_read <= table_read;
        end
    end

    always_ff @(posedge clk) begin
        answer_error      <= request & (denied | (wide_last_write & ~stage_complete));
        answer_table      <= table_hit;
        answer_bin        <= table_bin;
        answer_hypothesis <= table_hypothesis;
        answer_register   <= register_rdata;
    end

    assign response_next = answer_valid | read_done;
    assign error_next    = answer_valid & answer_error;
    assign rdata_next    = read_done ? macro_word : (answer_table ? {16'd0, table_word} : answer_register);

    always_ff @(posedge clk) begin
        if (rst) begin
            response       <= 1'b0;
            response_error <= 1'b0;
        end
        else begin
            response       <= response_next;
            response_error <= error_next;
        end
    end

    always_ff @(posedge clk) begin
        response_rdata <= rdata_next;
    end

endmodule
