// Lane partition

module edec_part (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        prm_valid,
    input  wire [13:0] prm_data,
    output wire        prm_ready,
    input  wire        bs_valid,
    input  wire [31:0] bs_data,
    output wire        bs_ready,
    output wire        lat_valid,
    output wire [7:0]  lat_data,
    input  wire        lat_ready,

    output wire        ga_wreq_valid,
    output wire [4:0]  ga_wreq_row,
    input  wire        ga_wrsp_valid,
    input  wire [63:0] ga_wrsp_data,
    output wire        ga_ereq_valid,
    output wire [4:0]  ga_ereq_row,
    input  wire        ga_ersp_valid,
    input  wire [63:0] ga_ersp_data,
    input  wire        ga_wsrv_valid,
    input  wire [4:0]  ga_wsrv_row,
    output wire        ga_wsrv_rsp_valid,
    output wire [63:0] ga_wsrv_rsp_data,
    input  wire        ga_esrv_valid,
    input  wire [4:0]  ga_esrv_row,
    output wire        ga_esrv_rsp_valid,
    output wire [63:0] ga_esrv_rsp_data,

    input  wire        cfg_valid,
    input  wire [9:0]  cfg_addr,
    input  wire [31:0] cfg_wdata,

    input  wire        ctl_start,
    input  wire        ctl_pass,
    input  wire [5:0]  ctl_rows,
    input  wire [6:0]  ctl_cols,
    input  wire        ctl_west_edge,
    input  wire        ctl_east_edge,
    output wire        ctl_done,
    output wire        ctl_loaded,
    output wire        ctl_stream_err,

    input  wire        bist_start,
    output wire        bist_done,
    output wire [4:0]  bist_fail,

    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [3:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [3:0]  scan_out
);

    // Chains are stitched after synthesis
    assign scan_out = 4'd0;

    // Parameter registers
    wire [255:0]  table_stage;
    wire          table_write;
    wire [5:0]    table_row;
    wire [63:0]   gains;
    wire [2431:0] weights;

    edec_part_regs u_regs (
        .clk         (clk),
        .rst_n       (rst_n),
        .cfg_valid   (cfg_valid),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .bist_start  (bist_start),
        .table_stage (table_stage),
        .table_write (table_write),
        .table_row   (table_row),
        .loaded      (ctl_loaded),
        .gains       (gains),
        .weights     (weights)
    );

    // Pass control and issue
    wire        pass_nonanchor;
    wire [5:0]  rows;
    wire [6:0]  cols;
    wire        west_edge;
    wire        east_edge;
    wire        feature_valid;
    wire        queue_room;
    wire        out_room;
    wire        fire;
    wire [13:0] fire_param;
    wire [2:0]  fire_channel;
    wire        fire_last;
    wire        latent_last_accepted;
    wire        write_last_done;
    wire        lane_pass_end;

    edec_pass_ctrl u_pass_ctrl (
        .clk                  (clk),
        .rst_n                (rst_n),
        .ctl_start            (ctl_start),
        .ctl_pass             (ctl_pass),
        .ctl_rows             (ctl_rows),
        .ctl_cols             (ctl_cols),
        .ctl_west_edge        (ctl_west_edge),
        .ctl_east_edge        (ctl_east_edge),
        .ctl_done             (ctl_done),
        .pass_nonanchor       (pass_nonanchor),
        .rows                 (rows),
        .cols                 (cols),
        .west_edge            (west_edge),
        .east_edge            (east_edge),
        .prm_valid            (prm_valid),
        .prm_data             (prm_data),
        .prm_ready            (prm_ready),
        .feature_valid        (feature_valid),
        .queue_room           (queue_room),
        .out_room             (out_room),
        .fire                 (fire),
        .fire_param           (fire_param),
        .fire_channel         (fire_channel),
        .fire_last            (fire_last),
        .latent_last_accepted (latent_last_accepted),
        .write_last_done      (write_last_done),
        .lane_pass_end        (lane_pass_end)
    );

    // Neighbor fetch
    wire         read_ok;
    wire         read_request;
    wire [31:0]  read_addr;
    wire [255:0] bank_rdata;
    wire         nbr_valid;
    wire [31:0]  nbr_bytes;

    edec_ctx_fetch u_ctx_fetch (
        .clk             (clk),
        .rst_n           (rst_n),
        .pass_start      (ctl_start),
        .start_nonanchor (ctl_pass),
        .start_rows      (ctl_rows),
        .start_cols      (ctl_cols),
        .start_west_edge (ctl_west_edge),
        .start_east_edge (ctl_east_edge),
        .rows            (rows),
        .cols            (cols),
        .west_edge       (west_edge),
        .east_edge       (east_edge),
        .read_ok         (read_ok),
        .read_request    (read_request),
        .read_addr       (read_addr),
        .bank_rdata      (bank_rdata),
        .ga_wreq_valid   (ga_wreq_valid),
        .ga_wreq_row     (ga_wreq_row),
        .ga_wrsp_valid   (ga_wrsp_valid),
        .ga_wrsp_data    (ga_wrsp_data),
        .ga_ereq_valid   (ga_ereq_valid),
        .ga_ereq_row     (ga_ereq_row),
        .ga_ersp_valid   (ga_ersp_valid),
        .ga_ersp_data    (ga_ersp_data),
        .feature_pop     (fire && pass_nonanchor),
        .nbr_valid       (nbr_valid),
        .nbr_bytes       (nbr_bytes)
    );

    // Context features and fusion
    wire       queue_push;
    wire [5:0] queue_class;
    wire [7:0] queue_mean;
    wire [2:0] queue_channel;
    wire       queue_last;

    edec_ctx_mac u_ctx_mac (
        .clk            (clk),
        .rst_n          (rst_n),
        .weights        (weights),
        .pass_start     (ctl_start),
        .nbr_valid      (nbr_valid),
        .nbr_bytes      (nbr_bytes),
        .feature_valid  (feature_valid),
        .fire           (fire),
        .fire_nonanchor (pass_nonanchor),
        .fire_param     (fire_param),
        .fire_channel   (fire_channel),
        .fire_last      (fire_last),
        .queue_push     (queue_push),
        .queue_class    (queue_class),
        .queue_mean     (queue_mean),
        .queue_channel  (queue_channel),
        .queue_last     (queue_last)
    );

    // CDF row read
    wire         row_valid;
    wire [2:0]   row_channel;
    wire         row_last;
    wire [7:0]   row_mean;
    wire [255:0] row_data;
    wire         row_take;
    wire         bist_active;
    wire         bist_table_ce;
    wire         bist_anchor_ce;
    wire         bist_we;
    wire [7:0]   bist_addr;
    wire         bist_data;
    wire         cdf_ce;
    wire         cdf_we;
    wire [5:0]   cdf_addr;
    wire [255:0] cdf_wdata;
    wire [255:0] cdf_rdata;

    edec_cdf_stage u_cdf_stage (
        .clk             (clk),
        .rst_n           (rst_n),
        .fire            (fire),
        .queue_room      (queue_room),
        .queue_push      (queue_push),
        .queue_class     (queue_class),
        .queue_mean      (queue_mean),
        .queue_channel   (queue_channel),
        .queue_last      (queue_last),
        .row_valid       (row_valid),
        .row_channel     (row_channel),
        .row_last        (row_last),
        .row_mean        (row_mean),
        .row_data        (row_data),
        .row_take        (row_take),
        .table_write     (table_write),
        .table_row       (table_row),
        .table_data      (table_stage),
        .bist_active     (bist_active),
        .bist_ce         (bist_table_ce),
        .bist_we         (bist_we),
        .bist_addr       (bist_addr[5:0]),
        .bist_data       (bist_data),
        .ram_ce          (cdf_ce),
        .ram_we          (cdf_we),
        .ram_addr        (cdf_addr),
        .ram_wdata       (cdf_wdata),
        .ram_rdata       (cdf_rdata)
    );

    edec_cdf_ram u_cdf (
        .clk   (clk),
        .ce    (cdf_ce),
        .we    (cdf_we),
        .addr  (cdf_addr),
        .wdata (cdf_wdata),
        .rdata (cdf_rdata)
    );

    // rANS lane
    wire        out_valid;
    wire [7:0]  out_residual;
    wire [7:0]  out_gain;
    wire [15:0] out_scaled_mean;
    wire [2:0]  out_channel;
    wire        out_last;

    edec_rans_lane u_lane (
        .clk             (clk),
        .rst_n           (rst_n),
        .bs_valid        (bs_valid),
        .bs_data         (bs_data),
        .bs_ready        (bs_ready),
        .pass_start      (ctl_start),
        .sym_valid       (row_valid),
        .sym_channel     (row_channel),
        .sym_last        (row_last),
        .sym_mean        (row_mean),
        .sym_row         (row_data),
        .sym_take        (row_take),
        .gains           (gains),
        .out_valid       (out_valid),
        .out_residual    (out_residual),
        .out_gain        (out_gain),
        .out_scaled_mean (out_scaled_mean),
        .out_channel     (out_channel),
        .out_last        (out_last),
        .pass_end        (lane_pass_end),
        .stream_error    (ctl_stream_err)
    );

    // Dequantization and output
    wire       value_valid;
    wire [2:0] value_channel;
    wire [7:0] value;

    edec_dequant u_dequant (
        .clk            (clk),
        .rst_n          (rst_n),
        .in_valid       (out_valid),
        .in_residual    (out_residual),
        .in_gain        (out_gain),
        .in_scaled_mean (out_scaled_mean),
        .in_channel     (out_channel),
        .in_last        (out_last),
        .fire           (fire),
        .out_room       (out_room),
        .value_valid    (value_valid),
        .value_channel  (value_channel),
        .value          (value),
        .lat_valid      (lat_valid),
        .lat_data       (lat_data),
        .lat_ready      (lat_ready),
        .last_accepted  (latent_last_accepted)
    );

    // Anchor store
    wire [3:0]  bank_ce;
    wire [3:0]  bank_we;
    wire [31:0] bank_addr;
    wire [63:0] bank_wdata;

    edec_anchor_store u_anchor_store (
        .clk               (clk),
        .rst_n             (rst_n),
        .pass_start        (ctl_start),
        .start_nonanchor   (ctl_pass),
        .rows              (rows),
        .cols              (cols),
        .value_valid       (value_valid),
        .value             (value),
        .value_channel     (value_channel),
        .write_last_done   (write_last_done),
        .read_request      (read_request),
        .read_addr         (read_addr),
        .read_ok           (read_ok),
        .ga_wsrv_valid     (ga_wsrv_valid),
        .ga_wsrv_row       (ga_wsrv_row),
        .ga_wsrv_rsp_valid (ga_wsrv_rsp_valid),
        .ga_wsrv_rsp_data  (ga_wsrv_rsp_data),
        .ga_esrv_valid     (ga_esrv_valid),
        .ga_esrv_row       (ga_esrv_row),
        .ga_esrv_rsp_valid (ga_esrv_rsp_valid),
        .ga_esrv_rsp_data  (ga_esrv_rsp_data),
        .bist_active       (bist_active),
        .bist_ce           (bist_anchor_ce),
        .bist_we           (bist_we),
        .bist_addr         (bist_addr),
        .bist_data         (bist_data),
        .bank_ce           (bank_ce),
        .bank_we           (bank_we),
        .bank_addr         (bank_addr),
        .bank_wdata        (bank_wdata),
        .bank_rdata        (bank_rdata)
    );

    edec_anchor_ram u_anchor0 (
        .clk   (clk),
        .ce    (bank_ce[0]),
        .we    (bank_we[0]),
        .addr  (bank_addr[7:0]),
        .wdata (bank_wdata),
        .rdata (bank_rdata[63:0])
    );

    edec_anchor_ram u_anchor1 (
        .clk   (clk),
        .ce    (bank_ce[1]),
        .we    (bank_we[1]),
        .addr  (bank_addr[15:8]),
        .wdata (bank_wdata),
        .rdata (bank_rdata[127:64])
    );

    edec_anchor_ram u_anchor2 (
        .clk   (clk),
        .ce    (bank_ce[2]),
        .we    (bank_we[2]),
        .addr  (bank_addr[23:16]),
        .wdata (bank_wdata),
        .rdata (bank_rdata[191:128])
    );

    edec_anchor_ram u_anchor3 (
        .clk   (clk),
        .ce    (bank_ce[3]),
        .we    (bank_we[3]),
        .addr  (bank_addr[31:24]),
        .wdata (bank_wdata),
        .rdata (bank_rdata[255:192])
    );

    // Memory BIST
    edec_part_bist u_bist (
        .clk          (clk),
        .rst_n        (rst_n),
        .bist_start   (bist_start),
        .bist_done    (bist_done),
        .bist_fail    (bist_fail),
        .active       (bist_active),
        .table_ce     (bist_table_ce),
        .anchor_ce    (bist_anchor_ce),
        .we           (bist_we),
        .addr         (bist_addr),
        .data         (bist_data),
        .table_rdata  (cdf_rdata),
        .anchor_rdata (bank_rdata)
    );

endmodule
