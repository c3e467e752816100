// Lane input pipeline

module edec_lane_in (
    input  wire         clk,
    input  wire         reset_request,
    input  wire         part_clock_on,
    input  wire         open_request,
    // west ports of the lane
    input  wire         prm_valid,
    input  wire [13:0]  prm_data,
    output wire         prm_ready,
    input  wire         bs_valid,
    input  wire [31:0]  bs_data,
    output wire         bs_ready,
    // partition side
    output wire         part_prm_valid,
    output wire [13:0]  part_prm_data,
    input  wire         part_prm_ready,
    output wire         part_bs_valid,
    output wire [31:0]  part_bs_data,
    input  wire         part_bs_ready,
    output wire         busy
);

    reg reset;
    reg port_open;

    wire        prm_port_ready;
    wire        bs_port_ready;
    wire        prm_valid_1;
    wire [13:0] prm_data_1;
    wire        prm_ready_1;
    wire        prm_valid_2;
    wire [13:0] prm_data_2;
    wire        prm_ready_2;
    wire        bs_valid_1;
    wire [31:0] bs_data_1;
    wire        bs_ready_1;
    wire        bs_valid_2;
    wire [31:0] bs_data_2;
    wire        bs_ready_2;

    // keep a local copy of the reset beside the lane
    always @(posedge clk) begin
        reset <= reset_request;
    end

    // Close the ports as the partition stops being on, ahead of its
    // restart reset, so that no word is taken and then discarded.
    always @(posedge clk) begin
        port_open <= open_request;
    end

    assign prm_ready = prm_port_ready & port_open;
    assign bs_ready  = bs_port_ready & port_open;

    // parameter words: port register and two stages
    edec_pipe_stage #(.WIDTH(14)) u_prm_port (
        .clk       (clk),
        .reset     (reset),
        .in_valid  (prm_valid & port_open),
        .in_data   (prm_data),
        .in_ready  (prm_port_ready),
        .out_valid (prm_valid_1),
        .out_data  (prm_data_1),
        .out_ready (prm_ready_1)
    );

    edec_pipe_stage #(.WIDTH(14)) u_prm_stage1 (
        .clk       (clk),
        .reset     (reset),
        .in_valid  (prm_valid_1),
        .in_data   (prm_data_1),
        .in_ready  (prm_ready_1),
        .out_valid (prm_valid_2),
        .out_data  (prm_data_2),
        .out_ready (prm_ready_2)
    );

    edec_pipe_stage #(.WIDTH(14)) u_prm_stage2 (
        .clk       (clk),
        .reset     (reset),
        .in_valid  (prm_valid_2),
        .in_data   (prm_data_2),
        .in_ready  (prm_ready_2),
        .out_valid (part_prm_valid),
        .out_data  (part_prm_data),
        .out_ready (part_prm_ready & part_clock_on)
    );

    // bitstream words: port register and two stages
    edec_pipe_stage #(.WIDTH(32)) u_bs_port (
        .clk       (clk),
        .reset     (reset),
        .in_valid  (bs_valid & port_open),
        .in_data   (bs_data),
        .in_ready  (bs_port_ready),
        .out_valid (bs_valid_1),
        .out_data  (bs_data_1),
        .out_ready (bs_ready_1)
    );

    edec_pipe_stage #(.WIDTH(32)) u_bs_stage1 (
        .clk       (clk),
        .reset     (reset),
        .in_valid  (bs_valid_1),
        .in_data   (bs_data_1),
        .in_ready  (bs_ready_1),
        .out_valid (bs_valid_2),
        .out_data  (bs_data_2),
        .out_ready (bs_ready_2)
    );

    edec_pipe_stage #(.WIDTH(32)) u_bs_stage2 (
        .clk       (clk),
        .reset     (reset),
        .in_valid  (bs_valid_2),
        .in_data   (bs_data_2),
        .in_ready  (bs_ready_2),
        .out_valid (part_bs_valid),
        .out_data  (part_bs_data),
        .out_ready (part_bs_ready & part_clock_on)
    );

    // any word held here keeps the partition clock running
    assign busy = prm_valid_1 | prm_valid_2 | part_prm_valid | bs_valid_1 | bs_valid_2 | part_bs_valid;

endmodule
