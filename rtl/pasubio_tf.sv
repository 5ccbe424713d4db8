// ============================================================================
// pasubio_tf.sv : time-of-flight track fitter, block top
// ============================================================================

module pasubio_tf (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         hclk,
    input  logic         hresetn,

    input  logic         hit_valid,
    input  logic [399:0] hit_data,
    output logic         res_valid,
    output logic [127:0] res_data,

    input  logic         ahb_hsel,
    input  logic [15:0]  ahb_haddr,
    input  logic [1:0]   ahb_htrans,
    input  logic         ahb_hwrite,
    input  logic [2:0]   ahb_hsize,
    input  logic         ahb_hready,
    input  logic [31:0]  ahb_hwdata,
    output logic [31:0]  ahb_hrdata,
    output logic         ahb_hreadyout,
    output logic         ahb_hresp,

    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [16:0]  scan_in,
    output logic [16:0]  scan_out
);

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    logic rst;
    logic hrst;

    tf_reset_sync u_rst_main (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst       (rst)
    );

    tf_reset_sync u_rst_fabric (
        .clk       (hclk),
        .rst_n     (hresetn),
        .test_mode (test_mode),
        .rst       (hrst)
    );

    // ------------------------------------------------------------------------
    // Pipeline
    // ------------------------------------------------------------------------

    logic          run;
    logic [14:0]   pt_thresh;
    logic [10:0]   cut_rphi;
    logic [10:0]   cut_rz;
    logic [10:0]   cut_t;
    logic [13:0]   cut_tres;
    logic [5:0]    vel_bin;
    logic [47:0]   vel_data;

    logic          ev_accept;
    logic          ev_stopped;
    logic          ev_interval;
    logic          ev_hits;
    logic          ev_cut;
    logic          ev_result;

    logic          busy_ingress;
    logic          busy_preest;
    logic          busy_transform;
    logic          busy_fit;
    logic          busy_time;
    logic          busy_selector;
    logic          busy;

    logic [5:0]    pipe_cal_ce;
    logic [47:0]   pipe_cal_addr;
    logic [191:0]  cal_rdata;
    logic          pipe_pre_ce;
    logic [5:0]    pipe_pre_addr;
    logic [255:0]  pre_rdata;
    logic [11:0]   pipe_fit_ce;
    logic [95:0]   pipe_fit_addr;
    logic [767:0]  fit_rdata;

    // stream C
    logic          c_valid;
    logic          c_first;
    logic [2:0]    c_slot;
    logic [15:0]   c_res_phi;
    logic [15:0]   c_res_z;
    logic [12:0]   c_s;
    logic [12:0]   c_t;
    logic          c_hit;
    logic [3:0]    c_region;
    logic [2:0]    c_pattern;
    logic [5:0]    c_mask;
    logic          c_bin;
    logic [15:0]   c_cpre;
    logic [15:0]   c_phi0pre;
    logic [15:0]   c_cotpre;
    logic [15:0]   c_z0pre;

    // stream A
    logic               a_valid;
    logic               a_first;
    logic signed [15:0] a_phi;
    logic signed [15:0] a_z;
    logic [11:0]        a_radius;
    logic [11:0]        a_ideal;
    logic signed [12:0] a_time;
    logic               a_hit;
    logic [95:0]        a_coef;
    logic [3:0]         a_region;
    logic [2:0]         a_pattern;
    logic [5:0]         a_mask;
    logic signed [31:0] a_offset_c;
    logic signed [31:0] a_offset_p;
    logic signed [31:0] a_offset_t;
    logic signed [31:0] a_offset_z;

    // stream B
    logic               b_valid;
    logic               b_first;
    logic signed [15:0] b_phi;
    logic signed [15:0] b_z;
    logic [11:0]        b_radius;
    logic [11:0]        b_ideal;
    logic signed [12:0] b_time;
    logic               b_hit;
    logic signed [15:0] b_cpre;
    logic signed [15:0] b_phi0pre;
    logic signed [15:0] b_cotpre;
    logic signed [15:0] b_z0pre;
    logic               b_bin;
    logic [3:0]         b_region;
    logic [2:0]         b_pattern;
    logic [5:0]         b_mask;

    // fit result
    logic          p_valid;
    logic [15:0]   f_qpt;
    logic [15:0]   f_cot;
    logic          f_valid;
    logic [15:0]   f_phi0;
    logic [15:0]   f_z0;
    logic [10:0]   f_chi2_rphi;
    logic [10:0]   f_chi2_rz;

    // time result
    logic               time_valid;
    logic [2:0][15:0]   time_t0;
    logic [2:0][16:0]   time_chi;
    logic [2:0][2:0]    time_dropped;
    logic [15:0]        time_qpt;
    logic [15:0]        time_phi0;
    logic [15:0]        time_cot;
    logic [15:0]        time_z0;
    logic [10:0]        time_chi2_rphi;
    logic [10:0]        time_chi2_rz;
    logic [5:0]         time_mask;
    logic [3:0]         time_region;

    assign busy = busy_ingress | busy_preest | busy_transform | busy_fit | busy_time | busy_selector;

    // input stage
    tf_ingress u_ingress (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .run         (run),
        .hit_valid   (hit_valid),
        .hit_data    (hit_data),
        .cal_ce      (pipe_cal_ce),
        .cal_addr    (pipe_cal_addr),
        .cal_rdata   (cal_rdata),
        .pre_ce      (pipe_pre_ce),
        .pre_addr    (pipe_pre_addr),
        .pre_rdata   (pre_rdata),
        .ev_accept   (ev_accept),
        .ev_stopped  (ev_stopped),
        .ev_interval (ev_interval),
        .ev_hits     (ev_hits),
        .busy        (busy_ingress),
        .a_valid     (a_valid),
        .a_first     (a_first),
        .a_phi       (a_phi),
        .a_z         (a_z),
        .a_radius    (a_radius),
        .a_ideal     (a_ideal),
        .a_time      (a_time),
        .a_hit       (a_hit),
        .a_coef      (a_coef),
        .a_region    (a_region),
        .a_pattern   (a_pattern),
        .a_mask      (a_mask),
        .a_offset_c  (a_offset_c),
        .a_offset_p  (a_offset_p),
        .a_offset_t  (a_offset_t),
        .a_offset_z  (a_offset_z)
    );

    // pre-estimate
    tf_preest u_preest (
        .clk        (clk),
        .rst        (rst),
        .pt_thresh  (pt_thresh),
        .a_valid    (a_valid),
        .a_first    (a_first),
        .a_phi      (a_phi),
        .a_z        (a_z),
        .a_radius   (a_radius),
        .a_ideal    (a_ideal),
        .a_time     (a_time),
        .a_hit      (a_hit),
        .a_coef     (a_coef),
        .a_region   (a_region),
        .a_pattern  (a_pattern),
        .a_mask     (a_mask),
        .a_offset_c (a_offset_c),
        .a_offset_p (a_offset_p),
        .a_offset_t (a_offset_t),
        .a_offset_z (a_offset_z),
        .b_valid    (b_valid),
        .b_first    (b_first),
        .b_phi      (b_phi),
        .b_z        (b_z),
        .b_radius   (b_radius),
        .b_ideal    (b_ideal),
        .b_time     (b_time),
        .b_hit      (b_hit),
        .b_cpre     (b_cpre),
        .b_phi0pre  (b_phi0pre),
        .b_cotpre   (b_cotpre),
        .b_z0pre    (b_z0pre),
        .b_bin      (b_bin),
        .b_region   (b_region),
        .b_pattern  (b_pattern),
        .b_mask     (b_mask),
        .busy       (busy_preest)
    );

    // transform and residuals
    tf_transform u_transform (
        .clk       (clk),
        .rst       (rst),
        .b_valid   (b_valid),
        .b_first   (b_first),
        .b_phi     (b_phi),
        .b_z       (b_z),
        .b_radius  (b_radius),
        .b_ideal   (b_ideal),
        .b_time    (b_time),
        .b_hit     (b_hit),
        .b_cpre    (b_cpre),
        .b_phi0pre (b_phi0pre),
        .b_cotpre  (b_cotpre),
        .b_z0pre   (b_z0pre),
        .b_bin     (b_bin),
        .b_region  (b_region),
        .b_pattern (b_pattern),
        .b_mask    (b_mask),
        .c_valid   (c_valid),
        .c_first   (c_first),
        .c_slot    (c_slot),
        .c_res_phi (c_res_phi),
        .c_res_z   (c_res_z),
        .c_s       (c_s),
        .c_t       (c_t),
        .c_hit     (c_hit),
        .c_region  (c_region),
        .c_pattern (c_pattern),
        .c_mask    (c_mask),
        .c_bin     (c_bin),
        .c_cpre    (c_cpre),
        .c_phi0pre (c_phi0pre),
        .c_cotpre  (c_cotpre),
        .c_z0pre   (c_z0pre),
        .busy      (busy_transform)
    );

    // final fit
    tf_fit_array u_fit_array (
        .clk         (clk),
        .rst         (rst),
        .c_valid     (c_valid),
        .c_first     (c_first),
        .c_slot      (c_slot),
        .c_res_phi   (c_res_phi),
        .c_res_z     (c_res_z),
        .c_region    (c_region),
        .c_pattern   (c_pattern),
        .c_bin       (c_bin),
        .c_cpre      (c_cpre),
        .c_phi0pre   (c_phi0pre),
        .c_cotpre    (c_cotpre),
        .c_z0pre     (c_z0pre),
        .fit_ce      (pipe_fit_ce),
        .fit_addr    (pipe_fit_addr),
        .fit_rdata   (fit_rdata),
        .p_valid     (p_valid),
        .f_qpt       (f_qpt),
        .f_cot       (f_cot),
        .f_valid     (f_valid),
        .f_phi0      (f_phi0),
        .f_z0        (f_z0),
        .f_chi2_rphi (f_chi2_rphi),
        .f_chi2_rz   (f_chi2_rz),
        .busy        (busy_fit)
    );

    // time fit
    tf_time_fit u_time_fit (
        .clk            (clk),
        .rst            (rst),
        .c_valid        (c_valid),
        .c_first        (c_first),
        .c_s            (c_s),
        .c_t            (c_t),
        .c_hit          (c_hit),
        .c_mask         (c_mask),
        .c_region       (c_region),
        .p_valid        (p_valid),
        .f_qpt          (f_qpt),
        .f_cot          (f_cot),
        .f_valid        (f_valid),
        .f_phi0         (f_phi0),
        .f_z0           (f_z0),
        .f_chi2_rphi    (f_chi2_rphi),
        .f_chi2_rz      (f_chi2_rz),
        .vel_bin        (vel_bin),
        .vel_data       (vel_data),
        .cut_tres       (cut_tres),
        .time_valid     (time_valid),
        .time_t0        (time_t0),
        .time_chi       (time_chi),
        .time_dropped   (time_dropped),
        .time_qpt       (time_qpt),
        .time_phi0      (time_phi0),
        .time_cot       (time_cot),
        .time_z0        (time_z0),
        .time_chi2_rphi (time_chi2_rphi),
        .time_chi2_rz   (time_chi2_rz),
        .time_mask      (time_mask),
        .time_region    (time_region),
        .busy           (busy_time)
    );

    // selection, cuts and output flip-flops
    tf_selector u_selector (
        .clk            (clk),
        .rst            (rst),
        .time_valid     (time_valid),
        .time_t0        (time_t0),
        .time_chi       (time_chi),
        .time_dropped   (time_dropped),
        .time_qpt       (time_qpt),
        .time_phi0      (time_phi0),
        .time_cot       (time_cot),
        .time_z0        (time_z0),
        .time_chi2_rphi (time_chi2_rphi),
        .time_chi2_rz   (time_chi2_rz),
        .time_mask      (time_mask),
        .time_region    (time_region),
        .cut_rphi       (cut_rphi),
        .cut_rz         (cut_rz),
        .cut_t          (cut_t),
        .res_valid      (res_valid),
        .res_data       (res_data),
        .ev_result      (ev_result),
        .ev_cut         (ev_cut),
        .busy           (busy_selector)
    );

    // ------------------------------------------------------------------------
    // Memories
    // ------------------------------------------------------------------------

    logic [5:0]    host_cal_ce;
    logic [5:0]    host_cal_we;
    logic [7:0]    host_cal_addr;
    logic [31:0]   host_cal_wdata;
    logic          host_pre_ce;
    logic          host_pre_we;
    logic [5:0]    host_pre_addr;
    logic [255:0]  host_pre_wdata;
    logic [11:0]   host_fit_ce;
    logic [11:0]   host_fit_we;
    logic [7:0]    host_fit_addr;
    logic [63:0]   host_fit_wdata;

    // Host accesses happen only while the fitter is stopped and drained, when
    // the pipeline reads nothing, so the host port takes the macro whenever
    // it is enabled.
    for (genvar layer = 0; layer < 6; layer++) begin : u_cal
        tf_sram_256x32 u_sram (
            .clk   (clk),
            .ce    (pipe_cal_ce[layer] | host_cal_ce[layer]),
            .we    (host_cal_ce[layer] & host_cal_we[layer]),
            .addr  (host_cal_ce[layer] ? host_cal_addr : pipe_cal_addr[8*layer +: 8]),
            .wdata (host_cal_wdata),
            .rdata (cal_rdata[32*layer +: 32])
        );
    end

    tf_sram_64x256 u_pre (
        .clk   (clk),
        .ce    (pipe_pre_ce | host_pre_ce),
        .we    (host_pre_ce & host_pre_we),
        .addr  (host_pre_ce ? host_pre_addr : pipe_pre_addr),
        .wdata (host_pre_wdata),
        .rdata (pre_rdata)
    );

    for (genvar column = 0; column < 2; column++) begin : u_fit
        for (genvar row = 0; row < 6; row++) begin : u_row
            localparam int MACRO = 6 * column + row;

            tf_sram_256x64 u_sram (
                .clk   (clk),
                .ce    (pipe_fit_ce[MACRO] | host_fit_ce[MACRO]),
                .we    (host_fit_ce[MACRO] & host_fit_we[MACRO]),
                .addr  (host_fit_ce[MACRO] ? host_fit_addr : pipe_fit_addr[8*MACRO +: 8]),
                .wdata (host_fit_wdata),
                .rdata (fit_rdata[64*MACRO +: 64])
            );
        end
    end

    // ------------------------------------------------------------------------
    // Control port
    // ------------------------------------------------------------------------

    logic          bridge_main_reset;
    logic          bridge_start;
    logic [13:0]   bridge_address;
    logic          bridge_write;
    logic [31:0]   bridge_wdata;
    logic          bridge_ready;
    logic          bridge_done;
    logic [31:0]   bridge_rdata;
    logic          bridge_error;
    logic          request;
    logic [13:0]   request_address;
    logic          request_write;
    logic [31:0]   request_wdata;
    logic          response;
    logic [31:0]   response_rdata;
    logic          response_error;

    tf_ahb_slave u_slave (
        .hclk              (hclk),
        .hresetn           (hresetn),
        .rst               (hrst),
        .rst_n             (rst_n),
        .ahb_hsel          (ahb_hsel),
        .ahb_haddr         (ahb_haddr),
        .ahb_htrans        (ahb_htrans),
        .ahb_hwrite        (ahb_hwrite),
        .ahb_hsize         (ahb_hsize),
        .ahb_hready        (ahb_hready),
        .ahb_hwdata        (ahb_hwdata),
        .ahb_hrdata        (ahb_hrdata),
        .ahb_hreadyout     (ahb_hreadyout),
        .ahb_hresp         (ahb_hresp),
        .bridge_main_reset (bridge_main_reset),
        .bridge_start      (bridge_start),
        .bridge_address    (bridge_address),
        .bridge_write      (bridge_write),
        .bridge_wdata      (bridge_wdata),
        .bridge_ready      (bridge_ready),
        .bridge_done       (bridge_done),
        .bridge_rdata      (bridge_rdata),
        .bridge_error      (bridge_error)
    );

    tf_bridge u_bridge (
        .hclk              (hclk),
        .fabric_main_reset (bridge_main_reset),
        .fabric_start      (bridge_start),
        .fabric_address    (bridge_address),
        .fabric_write      (bridge_write),
        .fabric_wdata      (bridge_wdata),
        .fabric_ready      (bridge_ready),
        .fabric_done       (bridge_done),
        .fabric_rdata      (bridge_rdata),
        .fabric_error      (bridge_error),
        .clk               (clk),
        .rst               (rst),
        .request           (request),
        .request_address   (request_address),
        .request_write     (request_write),
        .request_wdata     (request_wdata),
        .response          (response),
        .response_rdata    (response_rdata),
        .response_error    (response_error)
    );

    tf_regs u_regs (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .request         (request),
        .request_address (request_address),
        .request_write   (request_write),
        .request_wdata   (request_wdata),
        .response        (response),
        .response_rdata  (response_rdata),
        .response_error  (response_error),
        .busy            (busy),
        .run             (run),
        .pt_thresh       (pt_thresh),
        .cut_rphi        (cut_rphi),
        .cut_rz          (cut_rz),
        .cut_t           (cut_t),
        .cut_tres        (cut_tres),
        .vel_bin         (vel_bin),
        .vel_data        (vel_data),
        .ev_accept       (ev_accept),
        .ev_stopped      (ev_stopped),
        .ev_interval     (ev_interval),
        .ev_hits         (ev_hits),
        .ev_cut          (ev_cut),
        .ev_result       (ev_result),
        .host_cal_ce     (host_cal_ce),
        .host_cal_we     (host_cal_we),
        .host_cal_addr   (host_cal_addr),
        .host_cal_wdata  (host_cal_wdata),
        .cal_rdata       (cal_rdata),
        .host_pre_ce     (host_pre_ce),
        .host_pre_we     (host_pre_we),
        .host_pre_addr   (host_pre_addr),
        .host_pre_wdata  (host_pre_wdata),
        .pre_rdata       (pre_rdata),
        .host_fit_ce     (host_fit_ce),
        .host_fit_we     (host_fit_we),
        .host_fit_addr   (host_fit_addr),
        .host_fit_wdata  (host_fit_wdata),
        .fit_rdata       (fit_rdata)
    );

    // ------------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------------

    // chains are stitched after placement; the RTL ties the outputs low
    assign scan_out = '0;

endmodule
