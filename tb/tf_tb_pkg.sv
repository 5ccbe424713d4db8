// ============================================================================
// tf_tb_pkg.sv : testbench constants and failure reporting
// ============================================================================

`timescale 1ns/1ps

package tf_tb_pkg;

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------

    localparam logic [15:0] ADDR_CTRL          = 16'h0000;
    localparam logic [15:0] ADDR_STATUS        = 16'h0004;
    localparam logic [15:0] ADDR_FABRIC_STATUS = 16'h0008;
    localparam logic [15:0] ADDR_PT_THRESH     = 16'h0010;
    localparam logic [15:0] ADDR_CUT_RPHI      = 16'h0014;
    localparam logic [15:0] ADDR_CUT_RZ        = 16'h0018;
    localparam logic [15:0] ADDR_CUT_T         = 16'h001C;
    localparam logic [15:0] ADDR_CUT_TRES      = 16'h0020;
    localparam logic [15:0] ADDR_COUNTERS      = 16'h0040;
    localparam logic [15:0] ADDR_VEL           = 16'h1000;
    localparam logic [15:0] ADDR_CAL           = 16'h2000;
    localparam logic [15:0] ADDR_PRE           = 16'h4000;
    localparam logic [15:0] ADDR_FIT           = 16'h8000;

    localparam int COUNTER_ACCEPTED = 0;
    localparam int COUNTER_STOPPED  = 1;
    localparam int COUNTER_INTERVAL = 2;
    localparam int COUNTER_HITS     = 3;
    localparam int COUNTER_CUT      = 4;
    localparam int COUNTER_RESULTS  = 5;

    // ------------------------------------------------------------------------
    // Bus codes
    // ------------------------------------------------------------------------

    localparam logic [1:0] TRANS_IDLE   = 2'b00;
    localparam logic [1:0] TRANS_BUSY   = 2'b01;
    localparam logic [1:0] TRANS_NONSEQ = 2'b10;
    localparam logic [1:0] TRANS_SEQ    = 2'b11;

    localparam logic [1:0] RESP_OKAY    = 2'd0;
    localparam logic [1:0] RESP_ERROR   = 2'd1;
    localparam logic [1:0] RESP_ABORTED = 2'd2;

    typedef struct packed {
        int          id;
        logic        to_dut;
        logic [1:0]  trans;
        logic        write;
        logic [15:0] addr;
        logic [2:0]  size;
        logic [31:0] wdata;
        int          other_waits;
    } ahb_op_t;

    // ------------------------------------------------------------------------
    // Case kinds
    // ------------------------------------------------------------------------

    localparam logic [7:0] KIND_RESULT   = 8'h00;
    localparam logic [7:0] KIND_CUT      = 8'h01;
    localparam logic [7:0] KIND_STOPPED  = 8'h02;
    localparam logic [7:0] KIND_INTERVAL = 8'h03;
    localparam logic [7:0] KIND_HITS     = 8'h04;
    localparam logic [7:0] KIND_END      = 8'hFF;

    // ------------------------------------------------------------------------
    // Failure reporting
    // ------------------------------------------------------------------------

    localparam int SHOWN_ERRORS = 12;

    int    error_count = 0;
    string first_error = "";

    function automatic string resp_name(logic [1:0] resp);
        case (resp)
            RESP_OKAY:    return "OKAY";
            RESP_ERROR:   return "ERROR";
            RESP_ABORTED: return "ABORTED";
            default:      return "NONE";
        endcase
    endfunction

    function automatic void fail(string message);
        error_count++;
        if (error_count == 1)
            first_error = message;
        if (error_count <= SHOWN_ERRORS)
            $display("MISMATCH at %0.3f ns: %s", $realtime, message);
        else if (error_count == SHOWN_ERRORS + 1)
            $display("further mismatches are counted but not shown");
    endfunction

    // A hang or a broken case file ends the run at once.
    function automatic void abort(string message);
        $display("MISMATCH at %0.3f ns: %s", $realtime, message);
        $display("BENCH FAIL %s", message);
        $finish;
    endfunction

endpackage
