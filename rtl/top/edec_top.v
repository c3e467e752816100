// Linaria-EDEC top level

module edec_top (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         pclk,
    input  wire         prst_n,
    // hyperprior parameters and bitstream, west
    input  wire [7:0]   prm_valid,
    input  wire [111:0] prm_data,
    output wire [7:0]   prm_ready,
    input  wire [7:0]   bs_valid,
    input  wire [255:0] bs_data,
    output wire [7:0]   bs_ready,
    // decoded latents, east
    output wire [7:0]   lat_valid,
    output wire [63:0]  lat_data,
    input  wire [7:0]   lat_ready,
    // APB
    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [11:0]  apb_paddr,
    input  wire [31:0]  apb_pwdata,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr,
    // off-die switch of VDD_SW
    output wire         sw_en,
    input  wire         sw_ack,
    // test
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [36:0]  scan_in,
    output wire [36:0]  scan_out
);

    // resets and crossing
    wire         core_rst_n_sync;
    wire         core_reset;
    wire         apb_rst_n_core;
    wire         apb_rst_n_sync;
    wire         core_rst_n_apb;
    wire         req;
    wire [9:0]   req_addr;
    wire [31:0]  req_wdata;
    wire         req_write;
    wire         ack;
    wire [31:0]  ack_rdata;
    wire         ack_error;

    // control
    wire [2:0]   power_state;
    wire         sw_en_state;
    wire         isolation_state;
    wire         isolation;
    wire         clamp_enable;
    wire         sw_ack_sync;
    wire         switched_on;
    wire         clocks_allowed;
    wire         ack_timeout;
    wire         power_up;
    wire         power_down;
    wire         seg_start;
    wire         ctx_ready;
    wire [7:0]   command_mask;
    wire [47:0]  desc_rows;
    wire [55:0]  desc_cols;
    wire [7:0]   desc_west;
    wire [7:0]   desc_east;
    wire [7:0]   desc_reuse;
    wire [7:0]   tile_start;
    wire [7:0]   tile_pass;
    wire [47:0]  tile_rows;
    wire [55:0]  tile_cols;
    wire [7:0]   tile_west;
    wire [7:0]   tile_east;
    wire [7:0]   in_segment;
    wire [7:0]   in_anchor;
    wire [7:0]   in_nonanchor;
    wire [7:0]   weights_ready;
    wire         bist_request;
    wire [7:0]   bist_launch;
    wire         bist_running;
    wire         bist_done;
    wire [7:0]   bist_ran;
    wire [39:0]  bist_fail;
    wire [7:0]   bist_busy;
    wire         cfg_issue;
    wire [7:0]   cfg_issue_mask;
    wire [9:0]   cfg_issue_addr;
    wire [31:0]  cfg_issue_data;
    wire         cfg_delivered;
    wire [7:0]   wake;
    wire [7:0]   held_n;
    wire [7:0]   part_rst_n_near;
    wire [7:0]   lane_reset;
    wire [7:0]   lane_busy;
    wire [7:0]   lane_out_busy;
    wire [7:0]   seg_busy;
    wire         ports_open;
    wire [7:0]   part_clock_on;
    wire [7:0]   part_clocked;
    wire [7:0]   link_done;
    wire [7:0]   link_loaded;
    wire [7:0]   link_stream_err;
    wire [7:0]   link_bist_finished;
    wire [39:0]  link_bist_fail;

    // partition inputs
    wire [7:0]   part_clk;
    wire [7:0]   part_rst_n;
    wire [7:0]   part_rst_n_link;
    wire [7:0]   part_prm_valid;
    wire [111:0] part_prm_data;
    wire [7:0]   part_bs_valid;
    wire [255:0] part_bs_data;
    wire [7:0]   part_lat_ready;
    wire [7:0]   ga_wrsp_valid;
    wire [511:0] ga_wrsp_data;
    wire [7:0]   ga_ersp_valid;
    wire [511:0] ga_ersp_data;
    wire [7:0]   ga_wsrv_valid;
    wire [39:0]  ga_wsrv_row;
    wire [7:0]   ga_esrv_valid;
    wire [39:0]  ga_esrv_row;
    wire [7:0]   cfg_valid;
    wire [79:0]  cfg_addr;
    wire [255:0] cfg_wdata;
    wire [7:0]   ctl_start;
    wire [7:0]   ctl_pass;
    wire [47:0]  ctl_rows;
    wire [55:0]  ctl_cols;
    wire [7:0]   ctl_west_edge;
    wire [7:0]   ctl_east_edge;
    wire [7:0]   bist_start;

    // partition outputs, after the clamps for partitions 4 to 7
    wire [7:0]   part_prm_ready;
    wire [7:0]   part_bs_ready;
    wire [7:0]   part_lat_valid;
    wire [63:0]  part_lat_data;
    wire [7:0]   ga_wreq_valid;
    wire [39:0]  ga_wreq_row;
    wire [7:0]   ga_ereq_valid;
    wire [39:0]  ga_ereq_row;
    wire [7:0]   ga_wsrv_rsp_valid;
    wire [511:0] ga_wsrv_rsp_data;
    wire [7:0]   ga_esrv_rsp_valid;
    wire [511:0] ga_esrv_rsp_data;
    wire [7:0]   ctl_done;
    wire [7:0]   ctl_loaded;
    wire [7:0]   ctl_stream_err;
    wire [7:0]   bist_done_part;
    wire [39:0]  bist_fail_part;

    // raw outputs of the switched partitions, before the clamps
    wire [165:0] part4_raw;
    wire [165:0] part5_raw;
    wire [165:0] part6_raw;
    wire [165:0] part7_raw;

    // synchronize each reset into both clocks
    edec_sync2 u_sync_rst_core (
        .clk (clk),
        .d   (rst_n),
        .q   (core_rst_n_sync)
    );

    edec_sync2 u_sync_prst_core (
        .clk (clk),
        .d   (prst_n),
        .q   (apb_rst_n_core)
    );

    edec_sync2 u_sync_prst_apb (
        .clk (pclk),
        .d   (prst_n),
        .q   (apb_rst_n_sync)
    );

    edec_sync2 u_sync_rst_apb (
        .clk (pclk),
        .d   (rst_n),
        .q   (core_rst_n_apb)
    );

    assign core_reset = ~core_rst_n_sync;

    // APB slave on pclk
    edec_apb_slave u_apb (
        .pclk       (pclk),
        .apb_reset  (~apb_rst_n_sync),
        .core_reset (~core_rst_n_apb),
        .psel       (apb_psel),
        .penable    (apb_penable),
        .pwrite     (apb_pwrite),
        .paddr      (apb_paddr[11:2]),
        .pwdata     (apb_pwdata),
        .pready     (apb_pready),
        .prdata     (apb_prdata),
        .pslverr    (apb_pslverr),
        .req        (req),
        .req_addr   (req_addr),
        .req_wdata  (req_wdata),
        .req_write  (req_write),
        .ack        (ack),
        .ack_rdata  (ack_rdata),
        .ack_error  (ack_error)
    );

    // registers on clk
    edec_regs u_regs (
        .clk            (clk),
        .reset          (core_reset),
        .apb_reset      (~apb_rst_n_core),
        .req            (req),
        .req_addr       (req_addr),
        .req_wdata      (req_wdata),
        .req_write      (req_write),
        .ack            (ack),
        .ack_rdata      (ack_rdata),
        .ack_error      (ack_error),
        .power_state    (power_state),
        .sw_ack_sync    (sw_ack_sync),
        .sw_en          (sw_en),
        .isolation      (isolation),
        .ack_timeout    (ack_timeout),
        .power_up       (power_up),
        .power_down     (power_down),
        .in_segment     (seg_busy),
        .in_anchor      (in_anchor),
        .in_nonanchor   (in_nonanchor),
        .weights_ready  (weights_ready),
        .loaded         (link_loaded),
        .stream_err     (link_stream_err),
        .seg_start      (seg_start),
        .ctx_ready      (ctx_ready),
        .command_mask   (command_mask),
        .desc_rows      (desc_rows),
        .desc_cols      (desc_cols),
        .desc_west      (desc_west),
        .desc_east      (desc_east),
        .desc_reuse     (desc_reuse),
        .bist_running   (bist_running),
        .bist_done      (bist_done),
        .bist_ran       (bist_ran),
        .bist_fail      (bist_fail),
        .bist_busy      (bist_busy),
        .bist_start     (bist_request),
        .cfg_issue      (cfg_issue),
        .cfg_issue_mask (cfg_issue_mask),
        .cfg_issue_addr (cfg_issue_addr),
        .cfg_issue_data (cfg_issue_data),
        .cfg_delivered  (cfg_delivered),
        .wake           (wake)
    );

    // power state, switch handshake and isolation
    edec_power_ctrl u_power (
        .clk               (clk),
        .reset             (core_reset),
        .sw_ack            (sw_ack),
        .up_request        (power_up),
        .down_request      (power_down),
        .switched_clock_on (part_clock_on[4]),
        .state             (power_state),
        .sw_en             (sw_en_state),
        .isolation         (isolation_state),
        .sw_ack_sync       (sw_ack_sync),
        .switched_on       (switched_on),
        .clocks_allowed    (clocks_allowed),
        .ports_open        (ports_open),
        .ack_timeout       (ack_timeout)
    );

    // test mode keeps the supply on and the clamps open
    assign sw_en        = sw_en_state | test_mode;
    assign isolation    = isolation_state & ~test_mode;
    assign clamp_enable = ~isolation;

    // tile control
    edec_tile_ctrl u_tile (
        .clk           (clk),
        .reset         (core_reset),
        .seg_start     (seg_start),
        .ctx_ready     (ctx_ready),
        .command_mask  (command_mask),
        .desc_rows     (desc_rows),
        .desc_cols     (desc_cols),
        .desc_west     (desc_west),
        .desc_east     (desc_east),
        .desc_reuse    (desc_reuse),
        .done          (link_done),
        .start         (tile_start),
        .pass          (tile_pass),
        .rows          (tile_rows),
        .cols          (tile_cols),
        .west_edge     (tile_west),
        .east_edge     (tile_east),
        .in_segment    (in_segment),
        .in_anchor     (in_anchor),
        .in_nonanchor  (in_nonanchor),
        .weights_ready (weights_ready)
    );

    // BIST control
    edec_bist_ctrl u_bist (
        .clk           (clk),
        .reset         (core_reset),
        .start_request (bist_request),
        .switched_on   (switched_on),
        .finished      (link_bist_finished),
        .fail_bits     (link_bist_fail),
        .bist_start    (bist_launch),
        .running       (bist_running),
        .done          (bist_done),
        .ran           (bist_ran),
        .fail          (bist_fail),
        .busy          (bist_busy)
    );

    // partition resets
    edec_part_reset u_part_reset (
        .clk             (clk),
        .reset           (core_reset),
        .core_rst_n_sync (core_rst_n_sync),
        .test_mode       (test_mode),
        .switched_on     (switched_on),
        .held_n          (held_n),
        .part_rst_n_near (part_rst_n_near),
        .part_rst_n      (part_rst_n)
    );

    // lane pipelines follow their partition's reset
    assign lane_reset = {8{core_reset}} | ~part_rst_n_near;

    // a partition stays in its segment until its lane has delivered the last latent
    assign seg_busy = in_segment | lane_out_busy;

    // partition clock enables
    edec_clock_enable u_clock_enable (
        .clk              (clk),
        .reset            (core_reset),
        .test_mode        (test_mode),
        .switched_allowed (clocks_allowed),
        .in_segment       (in_segment),
        .wake             (wake),
        .bist_busy        (bist_busy),
        .held_n           (held_n),
        .part_rst_n_near  (part_rst_n_near),
        .lane_busy        (lane_busy),
        .part_clock_on    (part_clock_on),
        .part_clocked     (part_clocked)
    );

    // parameter bus
    edec_cfg_bus u_cfg_bus (
        .clk           (clk),
        .reset_request (core_reset),
        .issue_valid   (cfg_issue),
        .issue_mask    (cfg_issue_mask),
        .issue_addr    (cfg_issue_addr),
        .issue_data    (cfg_issue_data),
        .delivered     (cfg_delivered),
        .cfg_valid     (cfg_valid),
        .cfg_addr      (cfg_addr),
        .cfg_wdata     (cfg_wdata)
    );

    // lane input pipelines, beside each partition on the west
    edec_lane_in u_lane_in0 (
        .clk            (clk),
        .reset_request  (lane_reset[0]),
        .part_clock_on  (part_clock_on[0]),
        .open_request   (1'b1),
        .prm_valid      (prm_valid[0]),
        .prm_data       (prm_data[13:0]),
        .prm_ready      (prm_ready[0]),
        .bs_valid       (bs_valid[0]),
        .bs_data        (bs_data[31:0]),
        .bs_ready       (bs_ready[0]),
        .part_prm_valid (part_prm_valid[0]),
        .part_prm_data  (part_prm_data[13:0]),
        .part_prm_ready (part_prm_ready[0]),
        .part_bs_valid  (part_bs_valid[0]),
        .part_bs_data   (part_bs_data[31:0]),
        .part_bs_ready  (part_bs_ready[0]),
        .busy           (lane_busy[0])
    );

    edec_lane_in u_lane_in1 (
        .clk            (clk),
        .reset_request  (lane_reset[1]),
        .part_clock_on  (part_clock_on[1]),
        .open_request   (1'b1),
        .prm_valid      (prm_valid[1]),
        .prm_data       (prm_data[27:14]),
        .prm_ready      (prm_ready[1]),
        .bs_valid       (bs_valid[1]),
        .bs_data        (bs_data[63:32]),
        .bs_ready       (bs_ready[1]),
        .part_prm_valid (part_prm_valid[1]),
        .part_prm_data  (part_prm_data[27:14]),
        .part_prm_ready (part_prm_ready[1]),
        .part_bs_valid  (part_bs_valid[1]),
        .part_bs_data   (part_bs_data[63:32]),
        .part_bs_ready  (part_bs_ready[1]),
        .busy           (lane_busy[1])
    );

    edec_lane_in u_lane_in2 (
        .clk            (clk),
        .reset_request  (lane_reset[2]),
        .part_clock_on  (part_clock_on[2]),
        .open_request   (1'b1),
        .prm_valid      (prm_valid[2]),
        .prm_data       (prm_data[41:28]),
        .prm_ready      (prm_ready[2]),
        .bs_valid       (bs_valid[2]),
        .bs_data        (bs_data[95:64]),
        .bs_ready       (bs_ready[2]),
        .part_prm_valid (part_prm_valid[2]),
        .part_prm_data  (part_prm_data[41:28]),
        .part_prm_ready (part_prm_ready[2]),
        .part_bs_valid  (part_bs_valid[2]),
        .part_bs_data   (part_bs_data[95:64]),
        .part_bs_ready  (part_bs_ready[2]),
        .busy           (lane_busy[2])
    );

    edec_lane_in u_lane_in3 (
        .clk            (clk),
        .reset_request  (lane_reset[3]),
        .part_clock_on  (part_clock_on[3]),
        .open_request   (1'b1),
        .prm_valid      (prm_valid[3]),
        .prm_data       (prm_data[55:42]),
        .prm_ready      (prm_ready[3]),
        .bs_valid       (bs_valid[3]),
        .bs_data        (bs_data[127:96]),
        .bs_ready       (bs_ready[3]),
        .part_prm_valid (part_prm_valid[3]),
        .part_prm_data  (part_prm_data[55:42]),
        .part_prm_ready (part_prm_ready[3]),
        .part_bs_valid  (part_bs_valid[3]),
        .part_bs_data   (part_bs_data[127:96]),
        .part_bs_ready  (part_bs_ready[3]),
        .busy           (lane_busy[3])
    );

    edec_lane_in u_lane_in4 (
        .clk            (clk),
        .reset_request  (lane_reset[4]),
        .part_clock_on  (part_clock_on[4]),
        .open_request   (ports_open),
        .prm_valid      (prm_valid[4]),
        .prm_data       (prm_data[69:56]),
        .prm_ready      (prm_ready[4]),
        .bs_valid       (bs_valid[4]),
        .bs_data        (bs_data[159:128]),
        .bs_ready       (bs_ready[4]),
        .part_prm_valid (part_prm_valid[4]),
        .part_prm_data  (part_prm_data[69:56]),
        .part_prm_ready (part_prm_ready[4]),
        .part_bs_valid  (part_bs_valid[4]),
        .part_bs_data   (part_bs_data[159:128]),
        .part_bs_ready  (part_bs_ready[4]),
        .busy           (lane_busy[4])
    );

    edec_lane_in u_lane_in5 (
        .clk            (clk),
        .reset_request  (lane_reset[5]),
        .part_clock_on  (part_clock_on[5]),
        .open_request   (ports_open),
        .prm_valid      (prm_valid[5]),
        .prm_data       (prm_data[83:70]),
        .prm_ready      (prm_ready[5]),
        .bs_valid       (bs_valid[5]),
        .bs_data        (bs_data[191:160]),
        .bs_ready       (bs_ready[5]),
        .part_prm_valid (part_prm_valid[5]),
        .part_prm_data  (part_prm_data[83:70]),
        .part_prm_ready (part_prm_ready[5]),
        .part_bs_valid  (part_bs_valid[5]),
        .part_bs_data   (part_bs_data[191:160]),
        .part_bs_ready  (part_bs_ready[5]),
        .busy           (lane_busy[5])
    );

    edec_lane_in u_lane_in6 (
        .clk            (clk),
        .reset_request  (lane_reset[6]),
        .part_clock_on  (part_clock_on[6]),
        .open_request   (ports_open),
        .prm_valid      (prm_valid[6]),
        .prm_data       (prm_data[97:84]),
        .prm_ready      (prm_ready[6]),
        .bs_valid       (bs_valid[6]),
        .bs_data        (bs_data[223:192]),
        .bs_ready       (bs_ready[6]),
        .part_prm_valid (part_prm_valid[6]),
        .part_prm_data  (part_prm_data[97:84]),
        .part_prm_ready (part_prm_ready[6]),
        .part_bs_valid  (part_bs_valid[6]),
        .part_bs_data   (part_bs_data[223:192]),
        .part_bs_ready  (part_bs_ready[6]),
        .busy           (lane_busy[6])
    );

    edec_lane_in u_lane_in7 (
        .clk            (clk),
        .reset_request  (lane_reset[7]),
        .part_clock_on  (part_clock_on[7]),
        .open_request   (ports_open),
        .prm_valid      (prm_valid[7]),
        .prm_data       (prm_data[111:98]),
        .prm_ready      (prm_ready[7]),
        .bs_valid       (bs_valid[7]),
        .bs_data        (bs_data[255:224]),
        .bs_ready       (bs_ready[7]),
        .part_prm_valid (part_prm_valid[7]),
        .part_prm_data  (part_prm_data[111:98]),
        .part_prm_ready (part_prm_ready[7]),
        .part_bs_valid  (part_bs_valid[7]),
        .part_bs_data   (part_bs_data[255:224]),
        .part_bs_ready  (part_bs_ready[7]),
        .busy           (lane_busy[7])
    );

    // lane output pipelines, beside each partition on the east
    edec_lane_out u_lane_out0 (
        .clk            (clk),
        .reset_request  (lane_reset[0]),
        .part_clock_on  (part_clock_on[0]),
        .part_lat_valid (part_lat_valid[0]),
        .part_lat_data  (part_lat_data[7:0]),
        .part_lat_ready (part_lat_ready[0]),
        .lat_valid      (lat_valid[0]),
        .lat_data       (lat_data[7:0]),
        .lat_ready      (lat_ready[0]),
        .busy           (lane_out_busy[0])
    );

    edec_lane_out u_lane_out1 (
        .clk            (clk),
        .reset_request  (lane_reset[1]),
        .part_clock_on  (part_clock_on[1]),
        .part_lat_valid (part_lat_valid[1]),
        .part_lat_data  (part_lat_data[15:8]),
        .part_lat_ready (part_lat_ready[1]),
        .lat_valid      (lat_valid[1]),
        .lat_data       (lat_data[15:8]),
        .lat_ready      (lat_ready[1]),
        .busy           (lane_out_busy[1])
    );

    edec_lane_out u_lane_out2 (
        .clk            (clk),
        .reset_request  (lane_reset[2]),
        .part_clock_on  (part_clock_on[2]),
        .part_lat_valid (part_lat_valid[2]),
        .part_lat_data  (part_lat_data[23:16]),
        .part_lat_ready (part_lat_ready[2]),
        .lat_valid      (lat_valid[2]),
        .lat_data       (lat_data[23:16]),
        .lat_ready      (lat_ready[2]),
        .busy           (lane_out_busy[2])
    );

    edec_lane_out u_lane_out3 (
        .clk            (clk),
        .reset_request  (lane_reset[3]),
        .part_clock_on  (part_clock_on[3]),
        .part_lat_valid (part_lat_valid[3]),
        .part_lat_data  (part_lat_data[31:24]),
        .part_lat_ready (part_lat_ready[3]),
        .lat_valid      (lat_valid[3]),
        .lat_data       (lat_data[31:24]),
        .lat_ready      (lat_ready[3]),
        .busy           (lane_out_busy[3])
    );

    edec_lane_out u_lane_out4 (
        .clk            (clk),
        .reset_request  (lane_reset[4]),
        .part_clock_on  (part_clock_on[4]),
        .part_lat_valid (part_lat_valid[4]),
        .part_lat_data  (part_lat_data[39:32]),
        .part_lat_ready (part_lat_ready[4]),
        .lat_valid      (lat_valid[4]),
        .lat_data       (lat_data[39:32]),
        .lat_ready      (lat_ready[4]),
        .busy           (lane_out_busy[4])
    );

    edec_lane_out u_lane_out5 (
        .clk            (clk),
        .reset_request  (lane_reset[5]),
        .part_clock_on  (part_clock_on[5]),
        .part_lat_valid (part_lat_valid[5]),
        .part_lat_data  (part_lat_data[47:40]),
        .part_lat_ready (part_lat_ready[5]),
        .lat_valid      (lat_valid[5]),
        .lat_data       (lat_data[47:40]),
        .lat_ready      (lat_ready[5]),
        .busy           (lane_out_busy[5])
    );

    edec_lane_out u_lane_out6 (
        .clk            (clk),
        .reset_request  (lane_reset[6]),
        .part_clock_on  (part_clock_on[6]),
        .part_lat_valid (part_lat_valid[6]),
        .part_lat_data  (part_lat_data[55:48]),
        .part_lat_ready (part_lat_ready[6]),
        .lat_valid      (lat_valid[6]),
        .lat_data       (lat_data[55:48]),
        .lat_ready      (lat_ready[6]),
        .busy           (lane_out_busy[6])
    );

    edec_lane_out u_lane_out7 (
        .clk            (clk),
        .reset_request  (lane_reset[7]),
        .part_clock_on  (part_clock_on[7]),
        .part_lat_valid (part_lat_valid[7]),
        .part_lat_data  (part_lat_data[63:56]),
        .part_lat_ready (part_lat_ready[7]),
        .lat_valid      (lat_valid[7]),
        .lat_data       (lat_data[63:56]),
        .lat_ready      (lat_ready[7]),
        .busy           (lane_out_busy[7])
    );

    // gather routers, one in each channel
    edec_gather_router u_gather0 (
        .clk                 (clk),
        .reset_request       (core_reset),
        .low_clocked         (part_clocked[0]),
        .high_clocked        (part_clocked[1]),
        .low_ereq_valid      (ga_ereq_valid[0]),
        .low_ereq_row        (ga_ereq_row[4:0]),
        .high_wsrv_valid     (ga_wsrv_valid[1]),
        .high_wsrv_row       (ga_wsrv_row[9:5]),
        .high_wsrv_rsp_valid (ga_wsrv_rsp_valid[1]),
        .high_wsrv_rsp_data  (ga_wsrv_rsp_data[127:64]),
        .low_ersp_valid      (ga_ersp_valid[0]),
        .low_ersp_data       (ga_ersp_data[63:0]),
        .high_wreq_valid     (ga_wreq_valid[1]),
        .high_wreq_row       (ga_wreq_row[9:5]),
        .low_esrv_valid      (ga_esrv_valid[0]),
        .low_esrv_row        (ga_esrv_row[4:0]),
        .low_esrv_rsp_valid  (ga_esrv_rsp_valid[0]),
        .low_esrv_rsp_data   (ga_esrv_rsp_data[63:0]),
        .high_wrsp_valid     (ga_wrsp_valid[1]),
        .high_wrsp_data      (ga_wrsp_data[127:64])
    );

    edec_gather_router u_gather1 (
        .clk                 (clk),
        .reset_request       (core_reset),
        .low_clocked         (part_clocked[1]),
        .high_clocked        (part_clocked[2]),
        .low_ereq_valid      (ga_ereq_valid[1]),
        .low_ereq_row        (ga_ereq_row[9:5]),
        .high_wsrv_valid     (ga_wsrv_valid[2]),
        .high_wsrv_row       (ga_wsrv_row[14:10]),
        .high_wsrv_rsp_valid (ga_wsrv_rsp_valid[2]),
        .high_wsrv_rsp_data  (ga_wsrv_rsp_data[191:128]),
        .low_ersp_valid      (ga_ersp_valid[1]),
        .low_ersp_data       (ga_ersp_data[127:64]),
        .high_wreq_valid     (ga_wreq_valid[2]),
        .high_wreq_row       (ga_wreq_row[14:10]),
        .low_esrv_valid      (ga_esrv_valid[1]),
        .low_esrv_row        (ga_esrv_row[9:5]),
        .low_esrv_rsp_valid  (ga_esrv_rsp_valid[1]),
        .low_esrv_rsp_data   (ga_esrv_rsp_data[127:64]),
        .high_wrsp_valid     (ga_wrsp_valid[2]),
        .high_wrsp_data      (ga_wrsp_data[191:128])
    );

    edec_gather_router u_gather2 (
        .clk                 (clk),
        .reset_request       (core_reset),
        .low_clocked         (part_clocked[2]),
        .high_clocked        (part_clocked[3]),
        .low_ereq_valid      (ga_ereq_valid[2]),
        .low_ereq_row        (ga_ereq_row[14:10]),
        .high_wsrv_valid     (ga_wsrv_valid[3]),
        .high_wsrv_row       (ga_wsrv_row[19:15]),
        .high_wsrv_rsp_valid (ga_wsrv_rsp_valid[3]),
        .high_wsrv_rsp_data  (ga_wsrv_rsp_data[255:192]),
        .low_ersp_valid      (ga_ersp_valid[2]),
        .low_ersp_data       (ga_ersp_data[191:128]),
        .high_wreq_valid     (ga_wreq_valid[3]),
        .high_wreq_row       (ga_wreq_row[19:15]),
        .low_esrv_valid      (ga_esrv_valid[2]),
        .low_esrv_row        (ga_esrv_row[14:10]),
        .low_esrv_rsp_valid  (ga_esrv_rsp_valid[2]),
        .low_esrv_rsp_data   (ga_esrv_rsp_data[191:128]),
        .high_wrsp_valid     (ga_wrsp_valid[3]),
        .high_wrsp_data      (ga_wrsp_data[255:192])
    );

    edec_gather_router u_gather3 (
        .clk                 (clk),
        .reset_request       (core_reset),
        .low_clocked         (part_clocked[3]),
        .high_clocked        (part_clocked[4]),
        .low_ereq_valid      (ga_ereq_valid[3]),
        .low_ereq_row        (ga_ereq_row[19:15]),
        .high_wsrv_valid     (ga_wsrv_valid[4]),
        .high_wsrv_row       (ga_wsrv_row[24:20]),
        .high_wsrv_rsp_valid (ga_wsrv_rsp_valid[4]),
        .high_wsrv_rsp_data  (ga_wsrv_rsp_data[319:256]),
        .low_ersp_valid      (ga_ersp_valid[3]),
        .low_ersp_data       (ga_ersp_data[255:192]),
        .high_wreq_valid     (ga_wreq_valid[4]),
        .high_wreq_row       (ga_wreq_row[24:20]),
        .low_esrv_valid      (ga_esrv_valid[3]),
        .low_esrv_row        (ga_esrv_row[19:15]),
        .low_esrv_rsp_valid  (ga_esrv_rsp_valid[3]),
        .low_esrv_rsp_data   (ga_esrv_rsp_data[255:192]),
        .high_wrsp_valid     (ga_wrsp_valid[4]),
        .high_wrsp_data      (ga_wrsp_data[319:256])
    );

    edec_gather_router u_gather4 (
        .clk                 (clk),
        .reset_request       (core_reset),
        .low_clocked         (part_clocked[4]),
        .high_clocked        (part_clocked[5]),
        .low_ereq_valid      (ga_ereq_valid[4]),
        .low_ereq_row        (ga_ereq_row[24:20]),
        .high_wsrv_valid     (ga_wsrv_valid[5]),
        .high_wsrv_row       (ga_wsrv_row[29:25]),
        .high_wsrv_rsp_valid (ga_wsrv_rsp_valid[5]),
        .high_wsrv_rsp_data  (ga_wsrv_rsp_data[383:320]),
        .low_ersp_valid      (ga_ersp_valid[4]),
        .low_ersp_data       (ga_ersp_data[319:256]),
        .high_wreq_valid     (ga_wreq_valid[5]),
        .high_wreq_row       (ga_wreq_row[29:25]),
        .low_esrv_valid      (ga_esrv_valid[4]),
        .low_esrv_row        (ga_esrv_row[24:20]),
        .low_esrv_rsp_valid  (ga_esrv_rsp_valid[4]),
        .low_esrv_rsp_data   (ga_esrv_rsp_data[319:256]),
        .high_wrsp_valid     (ga_wrsp_valid[5]),
        .high_wrsp_data      (ga_wrsp_data[383:320])
    );

    edec_gather_router u_gather5 (
        .clk                 (clk),
        .reset_request       (core_reset),
        .low_clocked         (part_clocked[5]),
        .high_clocked        (part_clocked[6]),
        .low_ereq_valid      (ga_ereq_valid[5]),
        .low_ereq_row        (ga_ereq_row[29:25]),
        .high_wsrv_valid     (ga_wsrv_valid[6]),
        .high_wsrv_row       (ga_wsrv_row[34:30]),
        .high_wsrv_rsp_valid (ga_wsrv_rsp_valid[6]),
        .high_wsrv_rsp_data  (ga_wsrv_rsp_data[447:384]),
        .low_ersp_valid      (ga_ersp_valid[5]),
        .low_ersp_data       (ga_ersp_data[383:320]),
        .high_wreq_valid     (ga_wreq_valid[6]),
        .high_wreq_row       (ga_wreq_row[34:30]),
        .low_esrv_valid      (ga_esrv_valid[5]),
        .low_esrv_row        (ga_esrv_row[29:25]),
        .low_esrv_rsp_valid  (ga_esrv_rsp_valid[5]),
        .low_esrv_rsp_data   (ga_esrv_rsp_data[383:320]),
        .high_wrsp_valid     (ga_wrsp_valid[6]),
        .high_wrsp_data      (ga_wrsp_data[447:384])
    );

    edec_gather_router u_gather6 (
        .clk                 (clk),
        .reset_request       (core_reset),
        .low_clocked         (part_clocked[6]),
        .high_clocked        (part_clocked[7]),
        .low_ereq_valid      (ga_ereq_valid[6]),
        .low_ereq_row        (ga_ereq_row[34:30]),
        .high_wsrv_valid     (ga_wsrv_valid[7]),
        .high_wsrv_row       (ga_wsrv_row[39:35]),
        .high_wsrv_rsp_valid (ga_wsrv_rsp_valid[7]),
        .high_wsrv_rsp_data  (ga_wsrv_rsp_data[511:448]),
        .low_ersp_valid      (ga_ersp_valid[6]),
        .low_ersp_data       (ga_ersp_data[447:384]),
        .high_wreq_valid     (ga_wreq_valid[7]),
        .high_wreq_row       (ga_wreq_row[39:35]),
        .low_esrv_valid      (ga_esrv_valid[6]),
        .low_esrv_row        (ga_esrv_row[34:30]),
        .low_esrv_rsp_valid  (ga_esrv_rsp_valid[6]),
        .low_esrv_rsp_data   (ga_esrv_rsp_data[447:384]),
        .high_wrsp_valid     (ga_wrsp_valid[7]),
        .high_wrsp_data      (ga_wrsp_data[511:448])
    );

    // the outer gather inputs at both ends of the column
    assign ga_wrsp_valid[0]       = 1'b0;
    assign ga_wrsp_data[63:0]     = 64'd0;
    assign ga_wsrv_valid[0]       = 1'b0;
    assign ga_wsrv_row[4:0]       = 5'd0;
    assign ga_ersp_valid[7]       = 1'b0;
    assign ga_ersp_data[511:448]  = 64'd0;
    assign ga_esrv_valid[7]       = 1'b0;
    assign ga_esrv_row[39:35]     = 5'd0;

    // control links, beside each partition on the south edge
    edec_ctl_link u_ctl_link0 (
        .clk                (clk),
        .reset_request      (core_reset),
        .part_clocked       (part_clocked[0]),
        .start_request      (tile_start[0]),
        .pass_request       (tile_pass[0]),
        .rows_request       (tile_rows[5:0]),
        .cols_request       (tile_cols[6:0]),
        .west_edge_request  (tile_west[0]),
        .east_edge_request  (tile_east[0]),
        .bist_start_request (bist_launch[0]),
        .part_rst_n_request (part_rst_n[0]),
        .part_rst_n         (part_rst_n_link[0]),
        .ctl_start          (ctl_start[0]),
        .ctl_pass           (ctl_pass[0]),
        .ctl_rows           (ctl_rows[5:0]),
        .ctl_cols           (ctl_cols[6:0]),
        .ctl_west_edge      (ctl_west_edge[0]),
        .ctl_east_edge      (ctl_east_edge[0]),
        .bist_start         (bist_start[0]),
        .ctl_done           (ctl_done[0]),
        .ctl_loaded         (ctl_loaded[0]),
        .ctl_stream_err     (ctl_stream_err[0]),
        .bist_done          (bist_done_part[0]),
        .bist_fail          (bist_fail_part[4:0]),
        .done               (link_done[0]),
        .loaded             (link_loaded[0]),
        .stream_err         (link_stream_err[0]),
        .bist_finished      (link_bist_finished[0]),
        .bist_fail_bits     (link_bist_fail[4:0])
    );

    edec_ctl_link u_ctl_link1 (
        .clk                (clk),
        .reset_request      (core_reset),
        .part_clocked       (part_clocked[1]),
        .start_request      (tile_start[1]),
        .pass_request       (tile_pass[1]),
        .rows_request       (tile_rows[11:6]),
        .cols_request       (tile_cols[13:7]),
        .west_edge_request  (tile_west[1]),
        .east_edge_request  (tile_east[1]),
        .bist_start_request (bist_launch[1]),
        .part_rst_n_request (part_rst_n[1]),
        .part_rst_n         (part_rst_n_link[1]),
        .ctl_start          (ctl_start[1]),
        .ctl_pass           (ctl_pass[1]),
        .ctl_rows           (ctl_rows[11:6]),
        .ctl_cols           (ctl_cols[13:7]),
        .ctl_west_edge      (ctl_west_edge[1]),
        .ctl_east_edge      (ctl_east_edge[1]),
        .bist_start         (bist_start[1]),
        .ctl_done           (ctl_done[1]),
        .ctl_loaded         (ctl_loaded[1]),
        .ctl_stream_err     (ctl_stream_err[1]),
        .bist_done          (bist_done_part[1]),
        .bist_fail          (bist_fail_part[9:5]),
        .done               (link_done[1]),
        .loaded             (link_loaded[1]),
        .stream_err         (link_stream_err[1]),
        .bist_finished      (link_bist_finished[1]),
        .bist_fail_bits     (link_bist_fail[9:5])
    );

    edec_ctl_link u_ctl_link2 (
        .clk                (clk),
        .reset_request      (core_reset),
        .part_clocked       (part_clocked[2]),
        .start_request      (tile_start[2]),
        .pass_request       (tile_pass[2]),
        .rows_request       (tile_rows[17:12]),
        .cols_request       (tile_cols[20:14]),
        .west_edge_request  (tile_west[2]),
        .east_edge_request  (tile_east[2]),
        .bist_start_request (bist_launch[2]),
        .part_rst_n_request (part_rst_n[2]),
        .part_rst_n         (part_rst_n_link[2]),
        .ctl_start          (ctl_start[2]),
        .ctl_pass           (ctl_pass[2]),
        .ctl_rows           (ctl_rows[17:12]),
        .ctl_cols           (ctl_cols[20:14]),
        .ctl_west_edge      (ctl_west_edge[2]),
        .ctl_east_edge      (ctl_east_edge[2]),
        .bist_start         (bist_start[2]),
        .ctl_done           (ctl_done[2]),
        .ctl_loaded         (ctl_loaded[2]),
        .ctl_stream_err     (ctl_stream_err[2]),
        .bist_done          (bist_done_part[2]),
        .bist_fail          (bist_fail_part[14:10]),
        .done               (link_done[2]),
        .loaded             (link_loaded[2]),
        .stream_err         (link_stream_err[2]),
        .bist_finished      (link_bist_finished[2]),
        .bist_fail_bits     (link_bist_fail[14:10])
    );

    edec_ctl_link u_ctl_link3 (
        .clk                (clk),
        .reset_request      (core_reset),
        .part_clocked       (part_clocked[3]),
        .start_request      (tile_start[3]),
        .pass_request       (tile_pass[3]),
        .rows_request       (tile_rows[23:18]),
        .cols_request       (tile_cols[27:21]),
        .west_edge_request  (tile_west[3]),
        .east_edge_request  (tile_east[3]),
        .bist_start_request (bist_launch[3]),
        .part_rst_n_request (part_rst_n[3]),
        .part_rst_n         (part_rst_n_link[3]),
        .ctl_start          (ctl_start[3]),
        .ctl_pass           (ctl_pass[3]),
        .ctl_rows           (ctl_rows[23:18]),
        .ctl_cols           (ctl_cols[27:21]),
        .ctl_west_edge      (ctl_west_edge[3]),
        .ctl_east_edge      (ctl_east_edge[3]),
        .bist_start         (bist_start[3]),
        .ctl_done           (ctl_done[3]),
        .ctl_loaded         (ctl_loaded[3]),
        .ctl_stream_err     (ctl_stream_err[3]),
        .bist_done          (bist_done_part[3]),
        .bist_fail          (bist_fail_part[19:15]),
        .done               (link_done[3]),
        .loaded             (link_loaded[3]),
        .stream_err         (link_stream_err[3]),
        .bist_finished      (link_bist_finished[3]),
        .bist_fail_bits     (link_bist_fail[19:15])
    );

    edec_ctl_link u_ctl_link4 (
        .clk                (clk),
        .reset_request      (core_reset),
        .part_clocked       (part_clocked[4]),
        .start_request      (tile_start[4]),
        .pass_request       (tile_pass[4]),
        .rows_request       (tile_rows[29:24]),
        .cols_request       (tile_cols[34:28]),
        .west_edge_request  (tile_west[4]),
        .east_edge_request  (tile_east[4]),
        .bist_start_request (bist_launch[4]),
        .part_rst_n_request (part_rst_n[4]),
        .part_rst_n         (part_rst_n_link[4]),
        .ctl_start          (ctl_start[4]),
        .ctl_pass           (ctl_pass[4]),
        .ctl_rows           (ctl_rows[29:24]),
        .ctl_cols           (ctl_cols[34:28]),
        .ctl_west_edge      (ctl_west_edge[4]),
        .ctl_east_edge      (ctl_east_edge[4]),
        .bist_start         (bist_start[4]),
        .ctl_done           (ctl_done[4]),
        .ctl_loaded         (ctl_loaded[4]),
        .ctl_stream_err     (ctl_stream_err[4]),
        .bist_done          (bist_done_part[4]),
        .bist_fail          (bist_fail_part[24:20]),
        .done               (link_done[4]),
        .loaded             (link_loaded[4]),
        .stream_err         (link_stream_err[4]),
        .bist_finished      (link_bist_finished[4]),
        .bist_fail_bits     (link_bist_fail[24:20])
    );

    edec_ctl_link u_ctl_link5 (
        .clk                (clk),
        .reset_request      (core_reset),
        .part_clocked       (part_clocked[5]),
        .start_request      (tile_start[5]),
        .pass_request       (tile_pass[5]),
        .rows_request       (tile_rows[35:30]),
        .cols_request       (tile_cols[41:35]),
        .west_edge_request  (tile_west[5]),
        .east_edge_request  (tile_east[5]),
        .bist_start_request (bist_launch[5]),
        .part_rst_n_request (part_rst_n[5]),
        .part_rst_n         (part_rst_n_link[5]),
        .ctl_start          (ctl_start[5]),
        .ctl_pass           (ctl_pass[5]),
        .ctl_rows           (ctl_rows[35:30]),
        .ctl_cols           (ctl_cols[41:35]),
        .ctl_west_edge      (ctl_west_edge[5]),
        .ctl_east_edge      (ctl_east_edge[5]),
        .bist_start         (bist_start[5]),
        .ctl_done           (ctl_done[5]),
        .ctl_loaded         (ctl_loaded[5]),
        .ctl_stream_err     (ctl_stream_err[5]),
        .bist_done          (bist_done_part[5]),
        .bist_fail          (bist_fail_part[29:25]),
        .done               (link_done[5]),
        .loaded             (link_loaded[5]),
        .stream_err         (link_stream_err[5]),
        .bist_finished      (link_bist_finished[5]),
        .bist_fail_bits     (link_bist_fail[29:25])
    );

    edec_ctl_link u_ctl_link6 (
        .clk                (clk),
        .reset_request      (core_reset),
        .part_clocked       (part_clocked[6]),
        .start_request      (tile_start[6]),
        .pass_request       (tile_pass[6]),
        .rows_request       (tile_rows[41:36]),
        .cols_request       (tile_cols[48:42]),
        .west_edge_request  (tile_west[6]),
        .east_edge_request  (tile_east[6]),
        .bist_start_request (bist_launch[6]),
        .part_rst_n_request (part_rst_n[6]),
        .part_rst_n         (part_rst_n_link[6]),
        .ctl_start          (ctl_start[6]),
        .ctl_pass           (ctl_pass[6]),
        .ctl_rows           (ctl_rows[41:36]),
        .ctl_cols           (ctl_cols[48:42]),
        .ctl_west_edge      (ctl_west_edge[6]),
        .ctl_east_edge      (ctl_east_edge[6]),
        .bist_start         (bist_start[6]),
        .ctl_done           (ctl_done[6]),
        .ctl_loaded         (ctl_loaded[6]),
        .ctl_stream_err     (ctl_stream_err[6]),
        .bist_done          (bist_done_part[6]),
        .bist_fail          (bist_fail_part[34:30]),
        .done               (link_done[6]),
        .loaded             (link_loaded[6]),
        .stream_err         (link_stream_err[6]),
        .bist_finished      (link_bist_finished[6]),
        .bist_fail_bits     (link_bist_fail[34:30])
    );

    edec_ctl_link u_ctl_link7 (
        .clk                (clk),
        .reset_request      (core_reset),
        .part_clocked       (part_clocked[7]),
        .start_request      (tile_start[7]),
        .pass_request       (tile_pass[7]),
        .rows_request       (tile_rows[47:42]),
        .cols_request       (tile_cols[55:49]),
        .west_edge_request  (tile_west[7]),
        .east_edge_request  (tile_east[7]),
        .bist_start_request (bist_launch[7]),
        .part_rst_n_request (part_rst_n[7]),
        .part_rst_n         (part_rst_n_link[7]),
        .ctl_start          (ctl_start[7]),
        .ctl_pass           (ctl_pass[7]),
        .ctl_rows           (ctl_rows[47:42]),
        .ctl_cols           (ctl_cols[55:49]),
        .ctl_west_edge      (ctl_west_edge[7]),
        .ctl_east_edge      (ctl_east_edge[7]),
        .bist_start         (bist_start[7]),
        .ctl_done           (ctl_done[7]),
        .ctl_loaded         (ctl_loaded[7]),
        .ctl_stream_err     (ctl_stream_err[7]),
        .bist_done          (bist_done_part[7]),
        .bist_fail          (bist_fail_part[39:35]),
        .done               (link_done[7]),
        .loaded             (link_loaded[7]),
        .stream_err         (link_stream_err[7]),
        .bist_finished      (link_bist_finished[7]),
        .bist_fail_bits     (link_bist_fail[39:35])
    );

    // identical clock gates in front of every partition
    edec_clock_gate u_cg_part0 (
        .clk         (clk),
        .enable      (part_clock_on[0]),
        .scan_enable (scan_en),
        .gated_clk   (part_clk[0])
    );

    edec_clock_gate u_cg_part1 (
        .clk         (clk),
        .enable      (part_clock_on[1]),
        .scan_enable (scan_en),
        .gated_clk   (part_clk[1])
    );

    edec_clock_gate u_cg_part2 (
        .clk         (clk),
        .enable      (part_clock_on[2]),
        .scan_enable (scan_en),
        .gated_clk   (part_clk[2])
    );

    edec_clock_gate u_cg_part3 (
        .clk         (clk),
        .enable      (part_clock_on[3]),
        .scan_enable (scan_en),
        .gated_clk   (part_clk[3])
    );

    edec_clock_gate u_cg_part4 (
        .clk         (clk),
        .enable      (part_clock_on[4]),
        .scan_enable (scan_en),
        .gated_clk   (part_clk[4])
    );

    edec_clock_gate u_cg_part5 (
        .clk         (clk),
        .enable      (part_clock_on[5]),
        .scan_enable (scan_en),
        .gated_clk   (part_clk[5])
    );

    edec_clock_gate u_cg_part6 (
        .clk         (clk),
        .enable      (part_clock_on[6]),
        .scan_enable (scan_en),
        .gated_clk   (part_clk[6])
    );

    edec_clock_gate u_cg_part7 (
        .clk         (clk),
        .enable      (part_clock_on[7]),
        .scan_enable (scan_en),
        .gated_clk   (part_clk[7])
    );

    // partition 0
    edec_part u_part0 (
        .clk               (part_clk[0]),
        .rst_n             (part_rst_n_link[0]),
        .prm_valid         (part_prm_valid[0]),
        .prm_data          (part_prm_data[13:0]),
        .prm_ready         (part_prm_ready[0]),
        .bs_valid          (part_bs_valid[0]),
        .bs_data           (part_bs_data[31:0]),
        .bs_ready          (part_bs_ready[0]),
        .lat_valid         (part_lat_valid[0]),
        .lat_data          (part_lat_data[7:0]),
        .lat_ready         (part_lat_ready[0]),
        .ga_wreq_valid     (ga_wreq_valid[0]),
        .ga_wreq_row       (ga_wreq_row[4:0]),
        .ga_wrsp_valid     (ga_wrsp_valid[0]),
        .ga_wrsp_data      (ga_wrsp_data[63:0]),
        .ga_ereq_valid     (ga_ereq_valid[0]),
        .ga_ereq_row       (ga_ereq_row[4:0]),
        .ga_ersp_valid     (ga_ersp_valid[0]),
        .ga_ersp_data      (ga_ersp_data[63:0]),
        .ga_wsrv_valid     (ga_wsrv_valid[0]),
        .ga_wsrv_row       (ga_wsrv_row[4:0]),
        .ga_wsrv_rsp_valid (ga_wsrv_rsp_valid[0]),
        .ga_wsrv_rsp_data  (ga_wsrv_rsp_data[63:0]),
        .ga_esrv_valid     (ga_esrv_valid[0]),
        .ga_esrv_row       (ga_esrv_row[4:0]),
        .ga_esrv_rsp_valid (ga_esrv_rsp_valid[0]),
        .ga_esrv_rsp_data  (ga_esrv_rsp_data[63:0]),
        .cfg_valid         (cfg_valid[0]),
        .cfg_addr          (cfg_addr[9:0]),
        .cfg_wdata         (cfg_wdata[31:0]),
        .ctl_start         (ctl_start[0]),
        .ctl_pass          (ctl_pass[0]),
        .ctl_rows          (ctl_rows[5:0]),
        .ctl_cols          (ctl_cols[6:0]),
        .ctl_west_edge     (ctl_west_edge[0]),
        .ctl_east_edge     (ctl_east_edge[0]),
        .ctl_done          (ctl_done[0]),
        .ctl_loaded        (ctl_loaded[0]),
        .ctl_stream_err    (ctl_stream_err[0]),
        .bist_start        (bist_start[0]),
        .bist_done         (bist_done_part[0]),
        .bist_fail         (bist_fail_part[4:0]),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (scan_in[3:0]),
        .scan_out          (scan_out[3:0])
    );

    // partition 1
    edec_part u_part1 (
        .clk               (part_clk[1]),
        .rst_n             (part_rst_n_link[1]),
        .prm_valid         (part_prm_valid[1]),
        .prm_data          (part_prm_data[27:14]),
        .prm_ready         (part_prm_ready[1]),
        .bs_valid          (part_bs_valid[1]),
        .bs_data           (part_bs_data[63:32]),
        .bs_ready          (part_bs_ready[1]),
        .lat_valid         (part_lat_valid[1]),
        .lat_data          (part_lat_data[15:8]),
        .lat_ready         (part_lat_ready[1]),
        .ga_wreq_valid     (ga_wreq_valid[1]),
        .ga_wreq_row       (ga_wreq_row[9:5]),
        .ga_wrsp_valid     (ga_wrsp_valid[1]),
        .ga_wrsp_data      (ga_wrsp_data[127:64]),
        .ga_ereq_valid     (ga_ereq_valid[1]),
        .ga_ereq_row       (ga_ereq_row[9:5]),
        .ga_ersp_valid     (ga_ersp_valid[1]),
        .ga_ersp_data      (ga_ersp_data[127:64]),
        .ga_wsrv_valid     (ga_wsrv_valid[1]),
        .ga_wsrv_row       (ga_wsrv_row[9:5]),
        .ga_wsrv_rsp_valid (ga_wsrv_rsp_valid[1]),
        .ga_wsrv_rsp_data  (ga_wsrv_rsp_data[127:64]),
        .ga_esrv_valid     (ga_esrv_valid[1]),
        .ga_esrv_row       (ga_esrv_row[9:5]),
        .ga_esrv_rsp_valid (ga_esrv_rsp_valid[1]),
        .ga_esrv_rsp_data  (ga_esrv_rsp_data[127:64]),
        .cfg_valid         (cfg_valid[1]),
        .cfg_addr          (cfg_addr[19:10]),
        .cfg_wdata         (cfg_wdata[63:32]),
        .ctl_start         (ctl_start[1]),
        .ctl_pass          (ctl_pass[1]),
        .ctl_rows          (ctl_rows[11:6]),
        .ctl_cols          (ctl_cols[13:7]),
        .ctl_west_edge     (ctl_west_edge[1]),
        .ctl_east_edge     (ctl_east_edge[1]),
        .ctl_done          (ctl_done[1]),
        .ctl_loaded        (ctl_loaded[1]),
        .ctl_stream_err    (ctl_stream_err[1]),
        .bist_start        (bist_start[1]),
        .bist_done         (bist_done_part[1]),
        .bist_fail         (bist_fail_part[9:5]),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (scan_in[7:4]),
        .scan_out          (scan_out[7:4])
    );

    // partition 2
    edec_part u_part2 (
        .clk               (part_clk[2]),
        .rst_n             (part_rst_n_link[2]),
        .prm_valid         (part_prm_valid[2]),
        .prm_data          (part_prm_data[41:28]),
        .prm_ready         (part_prm_ready[2]),
        .bs_valid          (part_bs_valid[2]),
        .bs_data           (part_bs_data[95:64]),
        .bs_ready          (part_bs_ready[2]),
        .lat_valid         (part_lat_valid[2]),
        .lat_data          (part_lat_data[23:16]),
        .lat_ready         (part_lat_ready[2]),
        .ga_wreq_valid     (ga_wreq_valid[2]),
        .ga_wreq_row       (ga_wreq_row[14:10]),
        .ga_wrsp_valid     (ga_wrsp_valid[2]),
        .ga_wrsp_data      (ga_wrsp_data[191:128]),
        .ga_ereq_valid     (ga_ereq_valid[2]),
        .ga_ereq_row       (ga_ereq_row[14:10]),
        .ga_ersp_valid     (ga_ersp_valid[2]),
        .ga_ersp_data      (ga_ersp_data[191:128]),
        .ga_wsrv_valid     (ga_wsrv_valid[2]),
        .ga_wsrv_row       (ga_wsrv_row[14:10]),
        .ga_wsrv_rsp_valid (ga_wsrv_rsp_valid[2]),
        .ga_wsrv_rsp_data  (ga_wsrv_rsp_data[191:128]),
        .ga_esrv_valid     (ga_esrv_valid[2]),
        .ga_esrv_row       (ga_esrv_row[14:10]),
        .ga_esrv_rsp_valid (ga_esrv_rsp_valid[2]),
        .ga_esrv_rsp_data  (ga_esrv_rsp_data[191:128]),
        .cfg_valid         (cfg_valid[2]),
        .cfg_addr          (cfg_addr[29:20]),
        .cfg_wdata         (cfg_wdata[95:64]),
        .ctl_start         (ctl_start[2]),
        .ctl_pass          (ctl_pass[2]),
        .ctl_rows          (ctl_rows[17:12]),
        .ctl_cols          (ctl_cols[20:14]),
        .ctl_west_edge     (ctl_west_edge[2]),
        .ctl_east_edge     (ctl_east_edge[2]),
        .ctl_done          (ctl_done[2]),
        .ctl_loaded        (ctl_loaded[2]),
        .ctl_stream_err    (ctl_stream_err[2]),
        .bist_start        (bist_start[2]),
        .bist_done         (bist_done_part[2]),
        .bist_fail         (bist_fail_part[14:10]),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (scan_in[11:8]),
        .scan_out          (scan_out[11:8])
    );

    // partition 3
    edec_part u_part3 (
        .clk               (part_clk[3]),
        .rst_n             (part_rst_n_link[3]),
        .prm_valid         (part_prm_valid[3]),
        .prm_data          (part_prm_data[55:42]),
        .prm_ready         (part_prm_ready[3]),
        .bs_valid          (part_bs_valid[3]),
        .bs_data           (part_bs_data[127:96]),
        .bs_ready          (part_bs_ready[3]),
        .lat_valid         (part_lat_valid[3]),
        .lat_data          (part_lat_data[31:24]),
        .lat_ready         (part_lat_ready[3]),
        .ga_wreq_valid     (ga_wreq_valid[3]),
        .ga_wreq_row       (ga_wreq_row[19:15]),
        .ga_wrsp_valid     (ga_wrsp_valid[3]),
        .ga_wrsp_data      (ga_wrsp_data[255:192]),
        .ga_ereq_valid     (ga_ereq_valid[3]),
        .ga_ereq_row       (ga_ereq_row[19:15]),
        .ga_ersp_valid     (ga_ersp_valid[3]),
        .ga_ersp_data      (ga_ersp_data[255:192]),
        .ga_wsrv_valid     (ga_wsrv_valid[3]),
        .ga_wsrv_row       (ga_wsrv_row[19:15]),
        .ga_wsrv_rsp_valid (ga_wsrv_rsp_valid[3]),
        .ga_wsrv_rsp_data  (ga_wsrv_rsp_data[255:192]),
        .ga_esrv_valid     (ga_esrv_valid[3]),
        .ga_esrv_row       (ga_esrv_row[19:15]),
        .ga_esrv_rsp_valid (ga_esrv_rsp_valid[3]),
        .ga_esrv_rsp_data  (ga_esrv_rsp_data[255:192]),
        .cfg_valid         (cfg_valid[3]),
        .cfg_addr          (cfg_addr[39:30]),
        .cfg_wdata         (cfg_wdata[127:96]),
        .ctl_start         (ctl_start[3]),
        .ctl_pass          (ctl_pass[3]),
        .ctl_rows          (ctl_rows[23:18]),
        .ctl_cols          (ctl_cols[27:21]),
        .ctl_west_edge     (ctl_west_edge[3]),
        .ctl_east_edge     (ctl_east_edge[3]),
        .ctl_done          (ctl_done[3]),
        .ctl_loaded        (ctl_loaded[3]),
        .ctl_stream_err    (ctl_stream_err[3]),
        .bist_start        (bist_start[3]),
        .bist_done         (bist_done_part[3]),
        .bist_fail         (bist_fail_part[19:15]),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (scan_in[15:12]),
        .scan_out          (scan_out[15:12])
    );

    // partition 4
    edec_part u_part4 (
        .clk               (part_clk[4]),
        .rst_n             (part_rst_n_link[4]),
        .prm_valid         (part_prm_valid[4]),
        .prm_data          (part_prm_data[69:56]),
        .prm_ready         (part4_raw[0]),
        .bs_valid          (part_bs_valid[4]),
        .bs_data           (part_bs_data[159:128]),
        .bs_ready          (part4_raw[1]),
        .lat_valid         (part4_raw[2]),
        .lat_data          (part4_raw[10:3]),
        .lat_ready         (part_lat_ready[4]),
        .ga_wreq_valid     (part4_raw[11]),
        .ga_wreq_row       (part4_raw[16:12]),
        .ga_wrsp_valid     (ga_wrsp_valid[4]),
        .ga_wrsp_data      (ga_wrsp_data[319:256]),
        .ga_ereq_valid     (part4_raw[17]),
        .ga_ereq_row       (part4_raw[22:18]),
        .ga_ersp_valid     (ga_ersp_valid[4]),
        .ga_ersp_data      (ga_ersp_data[319:256]),
        .ga_wsrv_valid     (ga_wsrv_valid[4]),
        .ga_wsrv_row       (ga_wsrv_row[24:20]),
        .ga_wsrv_rsp_valid (part4_raw[23]),
        .ga_wsrv_rsp_data  (part4_raw[87:24]),
        .ga_esrv_valid     (ga_esrv_valid[4]),
        .ga_esrv_row       (ga_esrv_row[24:20]),
        .ga_esrv_rsp_valid (part4_raw[88]),
        .ga_esrv_rsp_data  (part4_raw[152:89]),
        .cfg_valid         (cfg_valid[4]),
        .cfg_addr          (cfg_addr[49:40]),
        .cfg_wdata         (cfg_wdata[159:128]),
        .ctl_start         (ctl_start[4]),
        .ctl_pass          (ctl_pass[4]),
        .ctl_rows          (ctl_rows[29:24]),
        .ctl_cols          (ctl_cols[34:28]),
        .ctl_west_edge     (ctl_west_edge[4]),
        .ctl_east_edge     (ctl_east_edge[4]),
        .ctl_done          (part4_raw[153]),
        .ctl_loaded        (part4_raw[154]),
        .ctl_stream_err    (part4_raw[155]),
        .bist_start        (bist_start[4]),
        .bist_done         (part4_raw[156]),
        .bist_fail         (part4_raw[161:157]),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (scan_in[19:16]),
        .scan_out          (part4_raw[165:162])
    );

    // clamp every output of partition 4
    edec_iso_and #(.WIDTH(166)) u_iso_part4 (
        .data    (part4_raw),
        .enable  (clamp_enable),
        .clamped ({scan_out[19:16],
                   bist_fail_part[24:20],
                   bist_done_part[4],
                   ctl_stream_err[4],
                   ctl_loaded[4],
                   ctl_done[4],
                   ga_esrv_rsp_data[319:256],
                   ga_esrv_rsp_valid[4],
                   ga_wsrv_rsp_data[319:256],
                   ga_wsrv_rsp_valid[4],
                   ga_ereq_row[24:20],
                   ga_ereq_valid[4],
                   ga_wreq_row[24:20],
                   ga_wreq_valid[4],
                   part_lat_data[39:32],
                   part_lat_valid[4],
                   part_bs_ready[4],
                   part_prm_ready[4]})
    );

    // partition 5
    edec_part u_part5 (
        .clk               (part_clk[5]),
        .rst_n             (part_rst_n_link[5]),
        .prm_valid         (part_prm_valid[5]),
        .prm_data          (part_prm_data[83:70]),
        .prm_ready         (part5_raw[0]),
        .bs_valid          (part_bs_valid[5]),
        .bs_data           (part_bs_data[191:160]),
        .bs_ready          (part5_raw[1]),
        .lat_valid         (part5_raw[2]),
        .lat_data          (part5_raw[10:3]),
        .lat_ready         (part_lat_ready[5]),
        .ga_wreq_valid     (part5_raw[11]),
        .ga_wreq_row       (part5_raw[16:12]),
        .ga_wrsp_valid     (ga_wrsp_valid[5]),
        .ga_wrsp_data      (ga_wrsp_data[383:320]),
        .ga_ereq_valid     (part5_raw[17]),
        .ga_ereq_row       (part5_raw[22:18]),
        .ga_ersp_valid     (ga_ersp_valid[5]),
        .ga_ersp_data      (ga_ersp_data[383:320]),
        .ga_wsrv_valid     (ga_wsrv_valid[5]),
        .ga_wsrv_row       (ga_wsrv_row[29:25]),
        .ga_wsrv_rsp_valid (part5_raw[23]),
        .ga_wsrv_rsp_data  (part5_raw[87:24]),
        .ga_esrv_valid     (ga_esrv_valid[5]),
        .ga_esrv_row       (ga_esrv_row[29:25]),
        .ga_esrv_rsp_valid (part5_raw[88]),
        .ga_esrv_rsp_data  (part5_raw[152:89]),
        .cfg_valid         (cfg_valid[5]),
        .cfg_addr          (cfg_addr[59:50]),
        .cfg_wdata         (cfg_wdata[191:160]),
        .ctl_start         (ctl_start[5]),
        .ctl_pass          (ctl_pass[5]),
        .ctl_rows          (ctl_rows[35:30]),
        .ctl_cols          (ctl_cols[41:35]),
        .ctl_west_edge     (ctl_west_edge[5]),
        .ctl_east_edge     (ctl_east_edge[5]),
        .ctl_done          (part5_raw[153]),
        .ctl_loaded        (part5_raw[154]),
        .ctl_stream_err    (part5_raw[155]),
        .bist_start        (bist_start[5]),
        .bist_done         (part5_raw[156]),
        .bist_fail         (part5_raw[161:157]),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (scan_in[23:20]),
        .scan_out          (part5_raw[165:162])
    );

    // clamp every output of partition 5
    edec_iso_and #(.WIDTH(166)) u_iso_part5 (
        .data    (part5_raw),
        .enable  (clamp_enable),
        .clamped ({scan_out[23:20],
                   bist_fail_part[29:25],
                   bist_done_part[5],
                   ctl_stream_err[5],
                   ctl_loaded[5],
                   ctl_done[5],
                   ga_esrv_rsp_data[383:320],
                   ga_esrv_rsp_valid[5],
                   ga_wsrv_rsp_data[383:320],
                   ga_wsrv_rsp_valid[5],
                   ga_ereq_row[29:25],
                   ga_ereq_valid[5],
                   ga_wreq_row[29:25],
                   ga_wreq_valid[5],
                   part_lat_data[47:40],
                   part_lat_valid[5],
                   part_bs_ready[5],
                   part_prm_ready[5]})
    );

    // partition 6
    edec_part u_part6 (
        .clk               (part_clk[6]),
        .rst_n             (part_rst_n_link[6]),
        .prm_valid         (part_prm_valid[6]),
        .prm_data          (part_prm_data[97:84]),
        .prm_ready         (part6_raw[0]),
        .bs_valid          (part_bs_valid[6]),
        .bs_data           (part_bs_data[223:192]),
        .bs_ready          (part6_raw[1]),
        .lat_valid         (part6_raw[2]),
        .lat_data          (part6_raw[10:3]),
        .lat_ready         (part_lat_ready[6]),
        .ga_wreq_valid     (part6_raw[11]),
        .ga_wreq_row       (part6_raw[16:12]),
        .ga_wrsp_valid     (ga_wrsp_valid[6]),
        .ga_wrsp_data      (ga_wrsp_data[447:384]),
        .ga_ereq_valid     (part6_raw[17]),
        .ga_ereq_row       (part6_raw[22:18]),
        .ga_ersp_valid     (ga_ersp_valid[6]),
        .ga_ersp_data      (ga_ersp_data[447:384]),
        .ga_wsrv_valid     (ga_wsrv_valid[6]),
        .ga_wsrv_row       (ga_wsrv_row[34:30]),
        .ga_wsrv_rsp_valid (part6_raw[23]),
        .ga_wsrv_rsp_data  (part6_raw[87:24]),
        .ga_esrv_valid     (ga_esrv_valid[6]),
        .ga_esrv_row       (ga_esrv_row[34:30]),
        .ga_esrv_rsp_valid (part6_raw[88]),
        .ga_esrv_rsp_data  (part6_raw[152:89]),
        .cfg_valid         (cfg_valid[6]),
        .cfg_addr          (cfg_addr[69:60]),
        .cfg_wdata         (cfg_wdata[223:192]),
        .ctl_start         (ctl_start[6]),
        .ctl_pass          (ctl_pass[6]),
        .ctl_rows          (ctl_rows[41:36]),
        .ctl_cols          (ctl_cols[48:42]),
        .ctl_west_edge     (ctl_west_edge[6]),
        .ctl_east_edge     (ctl_east_edge[6]),
        .ctl_done          (part6_raw[153]),
        .ctl_loaded        (part6_raw[154]),
        .ctl_stream_err    (part6_raw[155]),
        .bist_start        (bist_start[6]),
        .bist_done         (part6_raw[156]),
        .bist_fail         (part6_raw[161:157]),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (scan_in[27:24]),
        .scan_out          (part6_raw[165:162])
    );

    // clamp every output of partition 6
    edec_iso_and #(.WIDTH(166)) u_iso_part6 (
        .data    (part6_raw),
        .enable  (clamp_enable),
        .clamped ({scan_out[27:24],
                   bist_fail_part[34:30],
                   bist_done_part[6],
                   ctl_stream_err[6],
                   ctl_loaded[6],
                   ctl_done[6],
                   ga_esrv_rsp_data[447:384],
                   ga_esrv_rsp_valid[6],
                   ga_wsrv_rsp_data[447:384],
                   ga_wsrv_rsp_valid[6],
                   ga_ereq_row[34:30],
                   ga_ereq_valid[6],
                   ga_wreq_row[34:30],
                   ga_wreq_valid[6],
                   part_lat_data[55:48],
                   part_lat_valid[6],
                   part_bs_ready[6],
                   part_prm_ready[6]})
    );

    // partition 7
    edec_part u_part7 (
        .clk               (part_clk[7]),
        .rst_n             (part_rst_n_link[7]),
        .prm_valid         (part_prm_valid[7]),
        .prm_data          (part_prm_data[111:98]),
        .prm_ready         (part7_raw[0]),
        .bs_valid          (part_bs_valid[7]),
        .bs_data           (part_bs_data[255:224]),
        .bs_ready          (part7_raw[1]),
        .lat_valid         (part7_raw[2]),
        .lat_data          (part7_raw[10:3]),
        .lat_ready         (part_lat_ready[7]),
        .ga_wreq_valid     (part7_raw[11]),
        .ga_wreq_row       (part7_raw[16:12]),
        .ga_wrsp_valid     (ga_wrsp_valid[7]),
        .ga_wrsp_data      (ga_wrsp_data[511:448]),
        .ga_ereq_valid     (part7_raw[17]),
        .ga_ereq_row       (part7_raw[22:18]),
        .ga_ersp_valid     (ga_ersp_valid[7]),
        .ga_ersp_data      (ga_ersp_data[511:448]),
        .ga_wsrv_valid     (ga_wsrv_valid[7]),
        .ga_wsrv_row       (ga_wsrv_row[39:35]),
        .ga_wsrv_rsp_valid (part7_raw[23]),
        .ga_wsrv_rsp_data  (part7_raw[87:24]),
        .ga_esrv_valid     (ga_esrv_valid[7]),
        .ga_esrv_row       (ga_esrv_row[39:35]),
        .ga_esrv_rsp_valid (part7_raw[88]),
        .ga_esrv_rsp_data  (part7_raw[152:89]),
        .cfg_valid         (cfg_valid[7]),
        .cfg_addr          (cfg_addr[79:70]),
        .cfg_wdata         (cfg_wdata[255:224]),
        .ctl_start         (ctl_start[7]),
        .ctl_pass          (ctl_pass[7]),
        .ctl_rows          (ctl_rows[47:42]),
        .ctl_cols          (ctl_cols[55:49]),
        .ctl_west_edge     (ctl_west_edge[7]),
        .ctl_east_edge     (ctl_east_edge[7]),
        .ctl_done          (part7_raw[153]),
        .ctl_loaded        (part7_raw[154]),
        .ctl_stream_err    (part7_raw[155]),
        .bist_start        (bist_start[7]),
        .bist_done         (part7_raw[156]),
        .bist_fail         (part7_raw[161:157]),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (scan_in[31:28]),
        .scan_out          (part7_raw[165:162])
    );

    // clamp every output of partition 7
    edec_iso_and #(.WIDTH(166)) u_iso_part7 (
        .data    (part7_raw),
        .enable  (clamp_enable),
        .clamped ({scan_out[31:28],
                   bist_fail_part[39:35],
                   bist_done_part[7],
                   ctl_stream_err[7],
                   ctl_loaded[7],
                   ctl_done[7],
                   ga_esrv_rsp_data[511:448],
                   ga_esrv_rsp_valid[7],
                   ga_wsrv_rsp_data[511:448],
                   ga_wsrv_rsp_valid[7],
                   ga_ereq_row[39:35],
                   ga_ereq_valid[7],
                   ga_wreq_row[39:35],
                   ga_wreq_valid[7],
                   part_lat_data[63:56],
                   part_lat_valid[7],
                   part_bs_ready[7],
                   part_prm_ready[7]})
    );

    // the top's own chains are stitched by the flow
    assign scan_out[36:32] = 5'd0;

endmodule
