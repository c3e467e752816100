// Unpowered lane partition

module iso_part_off (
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
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [3:0]  scan_in,
    output wire [3:0]  scan_out
);

    // The bench raises iso_tb.unpowered once the core reset has applied
    // isolation; before that the outputs are low, like the arbitrary but
    // known contents of the always-on flops at that time.
    wire [165:0] level;

    assign level = iso_tb.unpowered ? {166{1'bx}} : {166{1'b0}};

    // Every output unknown
    assign prm_ready         = level[0];
    assign bs_ready          = level[1];
    assign lat_valid         = level[2];
    assign lat_data          = level[10:3];
    assign ga_wreq_valid     = level[11];
    assign ga_wreq_row       = level[16:12];
    assign ga_ereq_valid     = level[17];
    assign ga_ereq_row       = level[22:18];
    assign ga_wsrv_rsp_valid = level[23];
    assign ga_wsrv_rsp_data  = level[87:24];
    assign ga_esrv_rsp_valid = level[88];
    assign ga_esrv_rsp_data  = level[152:89];
    assign ctl_done          = level[153];
    assign ctl_loaded        = level[154];
    assign ctl_stream_err    = level[155];
    assign bist_done         = level[156];
    assign bist_fail         = level[161:157];
    assign scan_out          = level[165:162];

endmodule
