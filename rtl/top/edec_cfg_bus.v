// Parameter distribution

module edec_cfg_bus (
    input  wire         clk,
    input  wire         reset_request,
    input  wire         issue_valid,
    input  wire [7:0]   issue_mask,
    input  wire [9:0]   issue_addr,
    input  wire [31:0]  issue_data,
    output wire         delivered,
    output wire [7:0]   cfg_valid,
    output wire [79:0]  cfg_addr,
    output wire [255:0] cfg_wdata
);

    reg  [7:0] reset;
    wire [7:0] track;
    wire [7:0] hit0;
    wire [6:0] hit1;
    wire [5:0] hit2;
    wire [4:0] hit3;
    wire [3:0] hit4;
    wire [2:0] hit5;
    wire [1:0] hit6;
    wire       hit7;

    // carry the reset along with the bus
    always @(posedge clk) begin
        reset <= {reset[6:0], reset_request};
    end

    // One stage per partition, each in the channel beside its partition.
    // Stage p serves partition p and passes the bits of p+1 and above.
    edec_cfg_stage #(.HITS(8)) u_stage0 (
        .clk           (clk),
        .reset         (reset[0]),
        .in_track      (issue_valid),
        .in_hit        (issue_mask & {8{issue_valid}}),
        .in_addr       (issue_addr),
        .in_data       (issue_data),
        .out_track     (track[0]),
        .out_hit       (hit0),
        .out_addr      (cfg_addr[9:0]),
        .out_data      (cfg_wdata[31:0])
    );

    edec_cfg_stage #(.HITS(7)) u_stage1 (
        .clk           (clk),
        .reset         (reset[1]),
        .in_track      (track[0]),
        .in_hit        (hit0[7:1]),
        .in_addr       (cfg_addr[9:0]),
        .in_data       (cfg_wdata[31:0]),
        .out_track     (track[1]),
        .out_hit       (hit1),
        .out_addr      (cfg_addr[19:10]),
        .out_data      (cfg_wdata[63:32])
    );

    edec_cfg_stage #(.HITS(6)) u_stage2 (
        .clk           (clk),
        .reset         (reset[2]),
        .in_track      (track[1]),
        .in_hit        (hit1[6:1]),
        .in_addr       (cfg_addr[19:10]),
        .in_data       (cfg_wdata[63:32]),
        .out_track     (track[2]),
        .out_hit       (hit2),
        .out_addr      (cfg_addr[29:20]),
        .out_data      (cfg_wdata[95:64])
    );

    edec_cfg_stage #(.HITS(5)) u_stage3 (
        .clk           (clk),
        .reset         (reset[3]),
        .in_track      (track[2]),
        .in_hit        (hit2[5:1]),
        .in_addr       (cfg_addr[29:20]),
        .in_data       (cfg_wdata[95:64]),
        .out_track     (track[3]),
        .out_hit       (hit3),
        .out_addr      (cfg_addr[39:30]),
        .out_data      (cfg_wdata[127:96])
    );

    edec_cfg_stage #(.HITS(4)) u_stage4 (
        .clk           (clk),
        .reset         (reset[4]),
        .in_track      (track[3]),
        .in_hit        (hit3[4:1]),
        .in_addr       (cfg_addr[39:30]),
        .in_data       (cfg_wdata[127:96]),
        .out_track     (track[4]),
        .out_hit       (hit4),
        .out_addr      (cfg_addr[49:40]),
        .out_data      (cfg_wdata[159:128])
    );

    edec_cfg_stage #(.HITS(3)) u_stage5 (
        .clk           (clk),
        .reset         (reset[5]),
        .in_track      (track[4]),
        .in_hit        (hit4[3:1]),
        .in_addr       (cfg_addr[49:40]),
        .in_data       (cfg_wdata[159:128]),
        .out_track     (track[5]),
        .out_hit       (hit5),
        .out_addr      (cfg_addr[59:50]),
        .out_data      (cfg_wdata[191:160])
    );

    edec_cfg_stage #(.HITS(2)) u_stage6 (
        .clk           (clk),
        .reset         (reset[6]),
        .in_track      (track[5]),
        .in_hit        (hit5[2:1]),
        .in_addr       (cfg_addr[59:50]),
        .in_data       (cfg_wdata[191:160]),
        .out_track     (track[6]),
        .out_hit       (hit6),
        .out_addr      (cfg_addr[69:60]),
        .out_data      (cfg_wdata[223:192])
    );

    edec_cfg_stage #(.HITS(1)) u_stage7 (
        .clk           (clk),
        .reset         (reset[7]),
        .in_track      (track[6]),
        .in_hit        (hit6[1]),
        .in_addr       (cfg_addr[69:60]),
        .in_data       (cfg_wdata[223:192]),
        .out_track     (track[7]),
        .out_hit       (hit7),
        .out_addr      (cfg_addr[79:70]),
        .out_data      (cfg_wdata[255:224])
    );

    assign cfg_valid = {hit7, hit6[0], hit5[0], hit4[0], hit3[0], hit2[0], hit1[0], hit0[0]};

    // partition 7 takes the write at the end of this cycle
    assign delivered = track[7];

endmodule
