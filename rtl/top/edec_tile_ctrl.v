// Tile control

module edec_tile_ctrl (
    input  wire        clk,
    input  wire        reset,
    // commands from the register block, already checked
    input  wire        seg_start,
    input  wire        ctx_ready,
    input  wire [7:0]  command_mask,
    // descriptors
    input  wire [47:0] desc_rows,
    input  wire [55:0] desc_cols,
    input  wire [7:0]  desc_west,
    input  wire [7:0]  desc_east,
    input  wire [7:0]  desc_reuse,
    // pass finished, from the control links
    input  wire [7:0]  done,
    // towards the control links
    output reg  [7:0]  start,
    output reg  [7:0]  pass,
    output reg  [47:0] rows,
    output reg  [55:0] cols,
    output reg  [7:0]  west_edge,
    output reg  [7:0]  east_edge,
    // status
    output reg  [7:0]  in_segment,
    output wire [7:0]  in_anchor,
    output wire [7:0]  in_nonanchor,
    output reg  [7:0]  weights_ready
);

    reg  [7:0] finished;
    reg  [6:0] link;
    wire [7:0] anchor_ready;
    wire [7:0] nonanchor_done;
    wire [7:0] anchor_all;
    wire [7:0] nonanchor_all;
    wire [6:0] start_link;

    assign in_anchor      = in_segment & ~pass;
    assign in_nonanchor   = in_segment & pass;
    assign anchor_ready   = in_anchor & finished & weights_ready;
    assign nonanchor_done = in_nonanchor & finished;
    assign start_link     = command_mask[6:0] & command_mask[7:1];

    // combine each condition over the members of a segment
    edec_segment_and u_anchor_all (
        .link   (link),
        .member (anchor_ready),
        .all    (anchor_all)
    );

    edec_segment_and u_nonanchor_all (
        .link   (link),
        .member (nonanchor_done),
        .all    (nonanchor_all)
    );

    // per-partition pass sequencing
    genvar p;
    generate
        for (p = 0; p < 8; p = p + 1) begin : gen_part
            always @(posedge clk) begin
                if (reset) begin
                    in_segment[p]    <= 1'b0;
                    pass[p]          <= 1'b0;
                    finished[p]      <= 1'b0;
                    weights_ready[p] <= 1'b0;
                    start[p]         <= 1'b0;
                end else if (seg_start && command_mask[p]) begin
                    in_segment[p]    <= 1'b1;
                    pass[p]          <= 1'b0;
                    finished[p]      <= 1'b0;
                    weights_ready[p] <= desc_reuse[p];
                    start[p]         <= 1'b1;
                end else if (in_anchor[p] && anchor_all[p]) begin
                    pass[p]          <= 1'b1;
                    finished[p]      <= 1'b0;
                    start[p]         <= 1'b1;
                end else if (in_nonanchor[p] && nonanchor_all[p]) begin
                    in_segment[p]    <= 1'b0;
                    pass[p]          <= 1'b0;
                    finished[p]      <= 1'b0;
                    weights_ready[p] <= 1'b0;
                    start[p]         <= 1'b0;
                end else begin
                    start[p] <= 1'b0;
                    if (in_segment[p] && done[p]) begin
                        finished[p] <= 1'b1;
                    end
                    if (ctx_ready && command_mask[p]) begin
                        weights_ready[p] <= 1'b1;
                    end
                end
            end

            // hold the descriptor of the running tile
            always @(posedge clk) begin
                if (seg_start && command_mask[p]) begin
                    rows[6*p+5:6*p]  <= desc_rows[6*p+5:6*p];
                    cols[7*p+6:7*p]  <= desc_cols[7*p+6:7*p];
                    west_edge[p]     <= desc_west[p];
                    east_edge[p]     <= desc_east[p];
                end
            end
        end
    endgenerate

    // links between neighbors of one segment
    always @(posedge clk) begin
        if (reset) begin
            link <= 7'd0;
        end else if (seg_start) begin
            link <= link | start_link;
        end else begin
            link <= link & ~(nonanchor_all[6:0] & in_nonanchor[6:0]);
        end
    end

endmodule
