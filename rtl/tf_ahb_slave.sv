// ============================================================================
// tf_ahb_slave.sv : AHB-Lite slave and fabric status register
// ============================================================================

module tf_ahb_slave (
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        rst,
    input  logic        rst_n,

    // AHB-Lite
    input  logic        ahb_hsel,
    input  logic [15:0] ahb_haddr,
    // htrans[0] only tells SEQ from NONSEQ and BUSY from IDLE, which the
    // slave treats alike.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [1:0]  ahb_htrans,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic        ahb_hready,
    input  logic [31:0] ahb_hwdata,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,

    // bridge, fabric side
    output logic        bridge_main_reset,
    output logic        bridge_start,
    output logic [13:0] bridge_address,
    output logic        bridge_write,
    output logic [31:0] bridge_wdata,
    input  logic        bridge_ready,
    input  logic        bridge_done,
    input  logic [31:0] bridge_rdata,
    input  logic        bridge_error
);

    localparam logic [13:0] FABRIC_STATUS_WORD = 14'h0002;
    localparam logic [2:0]  SIZE_WORD          = 3'b010;

    typedef enum logic [1:0] {
        IDLE        = 2'd0,
        DECODE      = 2'd1,
        WAIT_BRIDGE = 2'd2,
        ERROR_FIRST = 2'd3
    } phase_t;

    phase_t      phase;
    logic        transfer;
    logic [13:0] capture_address;
    logic        capture_write;
    logic        capture_size_error;
    logic        capture_status;
    logic        main_reset_pending;
    logic        main_in_reset;
    logic        main_reset_flag;
    logic        main_blocked;
    logic        decode_ready;
    logic        local_error;
    logic        status_access;

    // ========================================================================
    // Main reset seen on hclk
    // ========================================================================

    // rst_n sets this flop asynchronously and the first hclk edge after its
    // release clears it, so a pulse shorter than an hclk period still reaches
    // the synchronizer.
    DFFASRHQNx1_ASAP7_75t_L u_main_reset_flop (
        .CLK    (hclk),
        .D      (1'b1),
        .RESETN (rst_n),
        .SETN   (1'b1),
        .QN     (main_reset_pending)
    );

    tf_sync u_main_reset_sync (
        .clk (hclk),
        .d   (main_reset_pending),
        .q   (main_in_reset)
    );

    assign bridge_main_reset = main_in_reset;

    // sticky flag
    always_ff @(posedge hclk) begin
        if (rst)
            main_reset_flag <= 1'b0;
        else if (main_in_reset)
            main_reset_flag <= 1'b1;
        else if (status_access & capture_write & ahb_hwdata[0])
            main_reset_flag <= 1'b0;
    end

    // ========================================================================
    // Address phase
    // ========================================================================

    assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];

    always_ff @(posedge hclk) begin
        if (phase == IDLE && transfer) begin
            capture_address    <= ahb_haddr[15:2];
            capture_write      <= ahb_hwrite;
            capture_size_error <= (ahb_hsize != SIZE_WORD) | (ahb_haddr[1:0] != 2'b00);
            capture_status     <= ahb_haddr[15:2] == FABRIC_STATUS_WORD;
        end
    end

    // ========================================================================
    // Data phase
    // ========================================================================

    // A transfer taken while the fabric reset is still being released waits
    // in wait states until the timed reset has ended. hresetn is low for at
    // least one hclk cycle, so the timed reset, two edges after hresetn
    // falls, is high by the first cycle in which a transfer can be decoded.
    assign main_blocked  = main_in_reset | main_reset_flag;
    assign decode_ready  = (phase == DECODE) & ~rst;
    assign local_error   = capture_size_error | (~capture_status & main_blocked);
    assign status_access = decode_ready & ~local_error & capture_status;
    assign bridge_start  = decode_ready & ~local_error & ~capture_status & bridge_ready;

    assign bridge_address = capture_address;
    assign bridge_write   = capture_write;
    assign bridge_wdata   = ahb_hwdata;

    // phase and response
    // These flops are reset by hresetn directly, so a transfer in the first
    // cycle after its release is taken while the timed reset still runs.
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            phase         <= IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hresp     <= 1'b0;
        end
        else begin
            case (phase)
                IDLE: begin
                    ahb_hreadyout <= ~transfer;
                    ahb_hresp     <= 1'b0;
                    if (transfer)
                        phase <= DECODE;
                end

                DECODE: begin
                    if (decode_ready & local_error) begin
                        phase     <= ERROR_FIRST;
                        ahb_hresp <= 1'b1;
                    end
                    else if (status_access) begin
                        phase         <= IDLE;
                        ahb_hreadyout <= 1'b1;
                    end
                    else if (bridge_start) begin
                        phase <= WAIT_BRIDGE;
                    end
                end

                WAIT_BRIDGE: begin
                    if (main_in_reset | (bridge_done & bridge_error)) begin
                        phase     <= ERROR_FIRST;
                        ahb_hresp <= 1'b1;
                    end
                    else if (bridge_done) begin
                        phase         <= IDLE;
                        ahb_hreadyout <= 1'b1;
                    end
                end

                ERROR_FIRST: begin
                    phase         <= IDLE;
                    ahb_hreadyout <= 1'b1;
                end
            endcase
        end
    end

    // read data
    always_ff @(posedge hclk) begin
        if (status_access)
            ahb_hrdata <= {30'd0, main_in_reset, main_reset_flag};
        else if (bridge_done)
            ahb_hrdata <= bridge_rdata;
    end

endmodule
