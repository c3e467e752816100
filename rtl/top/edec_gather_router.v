// Gather router of one link

module edec_gather_router (
    input  wire        clk,
    input  wire        reset_request,
    input  wire        low_clocked,
    input  wire        high_clocked,
    // requests of the lower partition to its east neighbor
    input  wire        low_ereq_valid,
    input  wire [4:0]  low_ereq_row,
    output reg         high_wsrv_valid,
    output reg  [4:0]  high_wsrv_row,
    input  wire        high_wsrv_rsp_valid,
    input  wire [63:0] high_wsrv_rsp_data,
    output reg         low_ersp_valid,
    output reg  [63:0] low_ersp_data,
    // requests of the upper partition to its west neighbor
    input  wire        high_wreq_valid,
    input  wire [4:0]  high_wreq_row,
    output reg         low_esrv_valid,
    output reg  [4:0]  low_esrv_row,
    input  wire        low_esrv_rsp_valid,
    input  wire [63:0] low_esrv_rsp_data,
    output reg         high_wrsp_valid,
    output reg  [63:0] high_wrsp_data
);

    reg reset;

    // keep a local copy of the reset in the channel
    always @(posedge clk) begin
        reset <= reset_request;
    end

    // Take a pulse only when its partition was clocked in the cycle before,
    // because a stopped partition holds its last output.
    always @(posedge clk) begin
        if (reset) begin
            high_wsrv_valid <= 1'b0;
            low_ersp_valid  <= 1'b0;
            low_esrv_valid  <= 1'b0;
            high_wrsp_valid <= 1'b0;
        end else begin
            high_wsrv_valid <= low_ereq_valid & low_clocked;
            low_ersp_valid  <= high_wsrv_rsp_valid & high_clocked;
            low_esrv_valid  <= high_wreq_valid & high_clocked;
            high_wrsp_valid <= low_esrv_rsp_valid & low_clocked;
        end
    end

    // rows and anchor words
    always @(posedge clk) begin
        high_wsrv_row  <= low_ereq_row;
        low_ersp_data  <= high_wsrv_rsp_data;
        low_esrv_row   <= high_wreq_row;
        high_wrsp_data <= low_esrv_rsp_data;
    end

endmodule
