// ============================================================================
// four_state_tb.sv : unknown control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module four_state_tb;

    localparam int MAIN_RESET_CYCLES   = 16;
    localparam int FABRIC_RESET_CYCLES = 4;
    localparam int MAIN_RELEASE        = 5;
    localparam int QUIET_CYCLES        = 1000;
    localparam int TRAFFIC_CYCLES      = 1000;

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    logic clk     = 1'b0;
    logic hclk    = 1'b0;
    logic rst_n   = 1'b0;
    logic hresetn = 1'b0;

    // 943 ps, split into whole picoseconds
    always begin
        #0.472 clk = 1'b1;
        #0.471 clk = 1'b0;
    end

    initial begin
        #1.37;
        forever begin
            hclk = 1'b1;
            #2.0 hclk = 1'b0;
            #2.0;
        end
    end

    // rst_n may rise at any time, hresetn just after an hclk edge
    initial begin
        repeat (MAIN_RESET_CYCLES) @(posedge clk);
        #0.31 rst_n = 1'b1;
    end

    initial begin
        repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
        #0.2 hresetn = 1'b1;
    end

    // ========================================================================
    // Design
    // ========================================================================

    logic         hit_valid  = 1'b0;
    logic [399:0] hit_data   = '0;
    logic         res_valid;
    logic [127:0] res_data;

    logic         ahb_hsel   = 1'b0;
    logic [15:0]  ahb_haddr  = '0;
    logic [1:0]   ahb_htrans = 2'b00;
    logic         ahb_hwrite = 1'b0;
    logic [2:0]   ahb_hsize  = 3'b010;
    logic         ahb_hready = 1'b1;
    logic [31:0]  ahb_hwdata = '0;
    logic [31:0]  ahb_hrdata;
    logic         ahb_hreadyout;
    logic         ahb_hresp;

    logic         scan_en    = 1'b0;
    logic         test_mode  = 1'b0;
    logic [16:0]  scan_in    = '0;
    logic [16:0]  scan_out;

    pasubio_tf dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .hclk          (hclk),
        .hresetn       (hresetn),
        .hit_valid     (hit_valid),
        .hit_data      (hit_data),
        .res_valid     (res_valid),
        .res_data      (res_data),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hready    (ahb_hready),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // ========================================================================
    // Checks
    // ========================================================================

    logic main_check  = 1'b0;
    logic slave_check = 1'b0;

    task automatic fail(input string name);
        $display("four_state: FAIL %s %0t", name, $realtime);
        $fatal(1);
    endtask

    // The main domain is checked once the interface's release bound has
    // passed. The slave's response flip-flops are cleared by hresetn itself,
    // so they are checked from the first hclk cycle after its release, which
    // also catches a response flop that only its first edge would clear.
    initial begin
        @(posedge rst_n);
        repeat (MAIN_RELEASE) @(posedge clk);
        main_check = 1'b1;
    end

    initial begin
        @(posedge hresetn);
        slave_check = 1'b1;
    end

    // sampled mid-cycle
    always @(negedge clk) begin
        if (main_check) begin
            if ($isunknown(res_valid))
                fail("res_valid");
            if ($isunknown(scan_out))
                fail("scan_out");
        end
    end

    always @(negedge hclk) begin
        if (slave_check) begin
            if ($isunknown(ahb_hreadyout))
                fail("ahb_hreadyout");
            if ($isunknown(ahb_hresp))
                fail("ahb_hresp");
        end
    end

    // ========================================================================
    // Stimulus
    // ========================================================================

    logic         traffic = 1'b0;
    logic [415:0] random_word;

    // candidates on alternate cycles
    always @(posedge clk) begin
        #0.236;
        if (traffic) begin
            for (int word = 0; word < 13; word++)
                random_word[32*word +: 32] = $urandom;
            hit_valid = ~hit_valid;
            hit_data  = random_word[399:0];
        end
    end

    // selected IDLE transfers with random address and control
    always @(posedge hclk) begin
        #0.5;
        if (traffic) begin
            ahb_hsel   = 1'b1;
            ahb_htrans = 2'b00;
            ahb_haddr  = $urandom;
            ahb_hwrite = $urandom;
            ahb_hsize  = $urandom;
            ahb_hwdata = $urandom;
        end
    end

    // quiet, then traffic
    initial begin
        $timeformat(-12, 0, " ps", 0);
        wait (main_check && slave_check);
        repeat (QUIET_CYCLES) @(posedge clk);
        traffic = 1'b1;
        repeat (TRAFFIC_CYCLES) @(posedge clk);
        $display("four_state: pass");
        $finish(0);
    end

endmodule
