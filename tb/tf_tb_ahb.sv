// ============================================================================
// tf_tb_ahb.sv : AHB-Lite master and slave protocol checks
// ============================================================================

`timescale 1ns/1ps

module tf_tb_ahb
    import tf_tb_pkg::*;
(
    input  logic        hclk,
    input  logic        hresetn,
    output logic        hsel,
    output logic [15:0] haddr,
    output logic [1:0]  htrans,
    output logic        hwrite,
    output logic [2:0]  hsize,
    output logic        hready,
    output logic [31:0] hwdata,
    input  logic [31:0] hrdata,
    input  logic        hreadyout,
    input  logic        hresp
);

    // Bus signals change this long after a rising edge of hclk, and the
    // slave outputs are sampled at the same moment.
    localparam real STEP_NS      = 1.0;
    localparam int  HANG_CYCLES  = 64;
    localparam int  SETTLE_STEPS = 8;

    // ------------------------------------------------------------------------
    // Engine state
    // ------------------------------------------------------------------------

    ahb_op_t     pending [$];
    ahb_op_t     address_op;
    ahb_op_t     data_op;
    logic        address_valid   = 1'b0;
    logic        data_valid      = 1'b0;
    logic        ready_previous  = 1'b1;
    logic        error_first     = 1'b0;
    int          data_cycles     = 0;
    int          next_id         = 1;
    int          steps           = 0;
    int          steps_in_run    = 0;
    logic        hresetn_at_edge = 1'b0;

    // test controls
    logic        idle_select     = 1'b0;

    logic [1:0]  resp_of    [int];
    logic [31:0] rdata_of   [int];
    int          waits_of   [int];
    realtime     start_of   [int];

    event        stepped;

    always @(posedge hclk)
        hresetn_at_edge <= hresetn;

    initial begin
        hsel   = 1'b0;
        haddr  = 16'h0000;
        htrans = TRANS_IDLE;
        hwrite = 1'b0;
        hsize  = 3'd2;
        hready = 1'b1;
        hwdata = 32'h0000_0000;
        forever begin
            @(posedge hclk);
            #(STEP_NS);
            step();
        end
    end

    // ------------------------------------------------------------------------
    // One bus cycle
    // ------------------------------------------------------------------------

    function automatic void finish_op(ahb_op_t op, logic [1:0] resp, logic [31:0] data, int waits);
        resp_of[op.id]  = resp;
        rdata_of[op.id] = data;
        waits_of[op.id] = waits;
    endfunction

    task automatic step();
        logic        ready_out;
        logic        response;
        logic [31:0] read_data;
        logic        ready_now;

        ready_out = hreadyout;
        response  = hresp;
        read_data = hrdata;
        steps++;

        // fabric reset abandons whatever is on the bus
        if (!hresetn_at_edge && (ready_out !== 1'b1 || response !== 1'b0))
            fail($sformatf("AHB: hreadyout=%b hresp=%b while hresetn is low", ready_out, response));
        if (!hresetn || !hresetn_at_edge) begin
            if (data_valid && !ready_previous)
                finish_op(data_op, RESP_ABORTED, 32'h0, data_cycles);
            if (address_valid)
                finish_op(address_op, RESP_ABORTED, 32'h0, 0);
            data_valid     = 1'b0;
            address_valid  = 1'b0;
            ready_previous = 1'b1;
            steps_in_run   = 0;
        end
        if (!hresetn) begin
            hsel   = 1'b0;
            htrans = TRANS_IDLE;
            haddr  = 16'($urandom());
            hwrite = 1'($urandom());
            hsize  = 3'd2;
            hready = 1'b1;
            hwdata = $urandom();
            -> stepped;
            return;
        end
        steps_in_run++;

        // the address phase taken at this edge enters its data phase
        if (ready_previous) begin
            data_valid  = address_valid;
            data_op     = address_op;
            error_first = 1'b0;
            data_cycles = 0;
            if (pending.size() > 0) begin
                address_op    = pending.pop_front();
                address_valid = 1'b1;
                start_of[address_op.id] = $realtime;
            end else begin
                address_valid = 1'b0;
            end
        end

        // slave response
        if (data_valid && data_op.to_dut && data_op.trans[1]) begin
            data_cycles++;
            if ($isunknown({ready_out, response})) begin
                fail($sformatf("AHB: hreadyout=%b hresp=%b unknown in a data phase", ready_out, response));
                ready_out = 1'b0;
                response  = 1'b0;
            end
            if (!ready_out) begin
                if (response) begin
                    if (error_first)
                        fail($sformatf("AHB: ERROR first cycle repeated at 0x%04h", data_op.addr));
                    error_first = 1'b1;
                end else if (error_first) begin
                    fail($sformatf("AHB: ERROR first cycle not followed by the second at 0x%04h", data_op.addr));
                    error_first = 1'b0;
                end
                if (data_cycles > HANG_CYCLES)
                    abort($sformatf("AHB: bus hang, %0d wait states at 0x%04h", data_cycles, data_op.addr));
                ready_now = 1'b0;
            end else begin
                if (response && !error_first)
                    fail($sformatf("AHB: ERROR without its first cycle at 0x%04h", data_op.addr));
                if (!response && error_first)
                    fail($sformatf("AHB: ERROR first cycle ended with OKAY at 0x%04h", data_op.addr));
                if (!response && !data_op.write && $isunknown(read_data))
                    fail($sformatf("AHB: unknown hrdata %h on a read of 0x%04h", read_data, data_op.addr));
                if (data_cycles == 1)
                    fail($sformatf("AHB: transfer at 0x%04h completed without a wait state", data_op.addr));
                if (steps_in_run > SETTLE_STEPS + data_cycles) begin
                    if ((data_op.size != 3'd2 || data_op.addr[1:0] != 2'b00) && (!response || data_cycles != 3))
                        fail($sformatf("AHB: size %0d at 0x%04h answered %s after %0d cycles, expected ERROR after one wait state",
                                       data_op.size, data_op.addr, response ? "ERROR" : "OKAY", data_cycles));
                    else if (data_op.size == 3'd2 && data_op.addr == ADDR_FABRIC_STATUS && (response || data_cycles != 2))
                        fail($sformatf("AHB: FABRIC_STATUS answered %s after %0d cycles, expected OKAY after one wait state",
                                       response ? "ERROR" : "OKAY", data_cycles));
                end
                finish_op(data_op, response ? RESP_ERROR : RESP_OKAY, read_data, data_cycles - 1);
                ready_now = 1'b1;
            end
        end else begin
            if (ready_out !== 1'b1 || response !== 1'b0)
                fail($sformatf("AHB: hreadyout=%b hresp=%b without a transfer to the slave", ready_out, response));
            if (data_valid && !data_op.to_dut && data_op.trans[1] && data_op.other_waits > 0) begin
                data_op.other_waits--;
                ready_now = 1'b0;
            end else begin
                if (data_valid)
                    finish_op(data_op, RESP_OKAY, read_data, 0);
                ready_now = 1'b1;
            end
        end

        // drive the cycle
        hready = ready_now;
        if (data_valid && data_op.write && data_op.trans[1])
            hwdata = data_op.wdata;
        else if (ready_previous)
            hwdata = $urandom();
        if (address_valid) begin
            hsel   = address_op.to_dut;
            haddr  = address_op.addr;
            htrans = address_op.trans;
            hwrite = address_op.write;
            hsize  = address_op.size;
        end else begin
            hsel   = idle_select;
            haddr  = 16'($urandom());
            htrans = TRANS_IDLE;
            hwrite = 1'($urandom());
            hsize  = 3'd2;
        end
        ready_previous = ready_now;
        -> stepped;
    endtask

    // ------------------------------------------------------------------------
    // Transfers
    // ------------------------------------------------------------------------

    task automatic issue(input ahb_op_t op, output int id);
        op.id = next_id;
        id    = next_id;
        next_id++;
        pending.push_back(op);
    endtask

    function automatic ahb_op_t make_op(logic write, logic [15:0] addr, logic [31:0] data);
        ahb_op_t op;
        op.id          = 0;
        op.to_dut      = 1'b1;
        op.trans       = TRANS_NONSEQ;
        op.write       = write;
        op.addr        = addr;
        op.size        = 3'd2;
        op.wdata       = data;
        op.other_waits = 0;
        return op;
    endfunction

    task automatic issue_write(input logic [15:0] addr, input logic [31:0] data, output int id);
        issue(make_op(1'b1, addr, data), id);
    endtask

    task automatic issue_read(input logic [15:0] addr, output int id);
        issue(make_op(1'b0, addr, 32'h0), id);
    endtask

    function automatic logic is_done(int id);
        return resp_of.exists(id);
    endfunction

    task automatic collect(input int id, output logic [1:0] resp, output logic [31:0] data);
        int waited;
        waited = 0;
        while (!resp_of.exists(id)) begin
            @(stepped);
            waited++;
            if (waited > 100000)
                abort($sformatf("AHB: transfer %0d never completed", id));
        end
        resp = resp_of[id];
        data = rdata_of[id];
        resp_of.delete(id);
        rdata_of.delete(id);
        waits_of.delete(id);
        start_of.delete(id);
    endtask

    task automatic collect_waits(input int id, output logic [1:0] resp, output logic [31:0] data,
                                 output int waits, output realtime start);
        int waited;
        waited = 0;
        while (!resp_of.exists(id)) begin
            @(stepped);
            waited++;
            if (waited > 100000)
                abort($sformatf("AHB: transfer %0d never completed", id));
        end
        waits = waits_of[id];
        start = start_of[id];
        collect(id, resp, data);
    endtask

    task automatic write(input logic [15:0] addr, input logic [31:0] data, output logic [1:0] resp);
        int          id;
        logic [31:0] unused;
        issue_write(addr, data, id);
        collect(id, resp, unused);
    endtask

    task automatic read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
        int id;
        issue_read(addr, id);
        collect(id, resp, data);
    endtask

    task automatic write_expect(input logic [15:0] addr, input logic [31:0] data,
                                input logic [1:0] expected, input string what);
        logic [1:0] resp;
        write(addr, data, resp);
        if (resp !== expected)
            fail($sformatf("%s: write 0x%08h to 0x%04h answered %s, expected %s",
                           what, data, addr, resp_name(resp), resp_name(expected)));
    endtask

    task automatic read_expect(input logic [15:0] addr, input logic [31:0] expected_data,
                               input logic [1:0] expected, input string what);
        logic [1:0]  resp;
        logic [31:0] data;
        read(addr, data, resp);
        if (resp !== expected)
            fail($sformatf("%s: read of 0x%04h answered %s, expected %s",
                           what, addr, resp_name(resp), resp_name(expected)));
        else if (resp == RESP_OKAY && data !== expected_data)
            fail($sformatf("%s: read of 0x%04h gave 0x%08h, expected 0x%08h",
                           what, addr, data, expected_data));
    endtask

    task automatic idle(input int cycles);
        repeat (cycles) @(stepped);
    endtask

    // Waits until every issued transfer has completed.
    task automatic drain();
        int waited;
        waited = 0;
        while (pending.size() > 0 || address_valid || data_valid && !ready_previous) begin
            @(stepped);
            waited++;
            if (waited > 1000000)
                abort("AHB: queue never drained");
        end
        @(stepped);
    endtask

endmodule
