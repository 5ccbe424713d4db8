// ============================================================================
// tf_bridge.sv : request and acknowledge crossing, hclk to clk
// ============================================================================

module tf_bridge (
    // fabric side
    input  logic        hclk,
    input  logic        fabric_main_reset,
    input  logic        fabric_start,
    input  logic [13:0] fabric_address,
    input  logic        fabric_write,
    input  logic [31:0] fabric_wdata,
    output logic        fabric_ready,
    output logic        fabric_done,
    output logic [31:0] fabric_rdata,
    output logic        fabric_error,

    // main side
    input  logic        clk,
    input  logic        rst,
    output logic        request,
    output logic [13:0] request_address,
    output logic        request_write,
    output logic [31:0] request_wdata,
    input  logic        response,
    input  logic [31:0] response_rdata,
    input  logic        response_error
);

    logic        request_level;
    logic [13:0] held_address;
    logic        held_write;
    logic [31:0] held_wdata;
    logic        acknowledge_seen;
    logic        request_seen;
    logic [5:0]  settle_count;
    logic        settled;
    logic        in_service;
    logic        acknowledge;
    logic        take;
    logic [31:0] held_rdata;
    logic        held_error;

    // ========================================================================
    // Fabric side
    // ========================================================================

    tf_sync u_acknowledge_sync (
        .clk (hclk),
        .d   (acknowledge),
        .q   (acknowledge_seen)
    );

    assign fabric_ready = ~request_level & ~acknowledge_seen;
    assign fabric_done  = request_level & acknowledge_seen;

    // request level
    // The fabric reset leaves the request alone. A request that the main side
    // has taken must finish its handshake, or the held address could change
    // under it. Only a main reset, which empties the main side, drops it early.
    always_ff @(posedge hclk) begin
        if (fabric_main_reset)
            request_level <= 1'b0;
        else if (fabric_done)
            request_level <= 1'b0;
        else if (fabric_start)
            request_level <= 1'b1;
    end

    // held request
    always_ff @(posedge hclk) begin
        if (fabric_start) begin
            held_address <= fabric_address;
            held_write   <= fabric_write;
            held_wdata   <= fabric_wdata;
        end
    end

    // ========================================================================
    // Main side
    // ========================================================================

    tf_sync u_request_sync (
        .clk (clk),
        .d   (request_level),
        .q   (request_seen)
    );

    // The slave sees any main reset within three hclk cycles and then drops
    // a request that it raised for a transfer taken before the reset, also
    // when the reset was so short that this side left it first. The side
    // therefore takes no request for 32 cycles after its reset, by which
    // time such a request is gone and any request is a new one.
    assign settled = settle_count[5];
    assign take    = request_seen & settled & ~acknowledge & ~in_service;

    // handshake
    always_ff @(posedge clk) begin
        if (rst) begin
            settle_count <= '0;
            in_service   <= 1'b0;
            acknowledge  <= 1'b0;
            request      <= 1'b0;
        end
        else begin
            request <= take;

            if (~settled)
                settle_count <= settle_count + 6'd1;

            if (take)
                in_service <= 1'b1;
            else if (response)
                in_service <= 1'b0;

            if (response)
                acknowledge <= 1'b1;
            else if (~request_seen)
                acknowledge <= 1'b0;
        end
    end

    // request capture
    always_ff @(posedge clk) begin
        if (take) begin
            request_address <= held_address;
            request_write   <= held_write;
            request_wdata   <= held_wdata;
        end
    end

    // held response, read by the fabric side while the acknowledge is high
    always_ff @(posedge clk) begin
        if (response) begin
            held_rdata <= response_rdata;
            held_error <= response_error;
        end
    end

    assign fabric_rdata = held_rdata;
    assign fabric_error = held_error;

endmodule
