// Lane output pipeline

module edec_lane_out (
    input  wire       clk,
    input  wire       reset_request,
    input  wire       part_clock_on,
    // partition side
    input  wire       part_lat_valid,
    input  wire [7:0] part_lat_data,
    output wire       part_lat_ready,
    // east ports of the lane
    output wire       lat_valid,
    output wire [7:0] lat_data,
    input  wire       lat_ready,
    output wire       busy
);

    reg reset;

    wire       lat_valid_1;
    wire [7:0] lat_data_1;
    wire       lat_ready_1;
    wire       lat_valid_2;
    wire [7:0] lat_data_2;
    wire       lat_ready_2;

    // keep a local copy of the reset beside the lane
    always @(posedge clk) begin
        reset <= reset_request;
    end

    // two stages and the east port register
    edec_pipe_stage #(.WIDTH(8)) u_stage1 (
        .clk       (clk),
        .reset     (reset),
        .in_valid  (part_lat_valid & part_clock_on),
        .in_data   (part_lat_data),
        .in_ready  (part_lat_ready),
        .out_valid (lat_valid_1),
        .out_data  (lat_data_1),
        .out_ready (lat_ready_1)
    );

    edec_pipe_stage #(.WIDTH(8)) u_stage2 (
        .clk       (clk),
        .reset     (reset),
        .in_valid  (lat_valid_1),
        .in_data   (lat_data_1),
        .in_ready  (lat_ready_1),
        .out_valid (lat_valid_2),
        .out_data  (lat_data_2),
        .out_ready (lat_ready_2)
    );

    edec_pipe_stage #(.WIDTH(8)) u_port (
        .clk       (clk),
        .reset     (reset),
        .in_valid  (lat_valid_2),
        .in_data   (lat_data_2),
        .in_ready  (lat_ready_2),
        .out_valid (lat_valid),
        .out_data  (lat_data),
        .out_ready (lat_ready)
    );

    // any latent held here keeps the partition in its segment
    assign busy = lat_valid_1 | lat_valid_2 | lat_valid;

endmodule
