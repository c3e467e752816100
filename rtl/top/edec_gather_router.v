// Gather router of one link

module edec_gather_router (
    input  wire        clk,
    input  wire        reset_request,
    input  wire        low_clocked,
    input  wire        high_clocked,
    // requests of the lower partition to its east neighbor
    input  wire        low_ereq_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [4:0]  low_ereq_row,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg         high_wsrv_valid,
    output wire [4:0]  high_wsrv_row,
    input  wire        high_wsrv_rsp_valid,
    input  wire [63:0] high_wsrv_rsp_data,
    output reg         low_ersp_valid,
    output reg  [63:0] low_ersp_data,
    // requests of the upper partition to its west neighbor
    input  wire        high_wreq_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [4:0]  high_wreq_row,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg         low_esrv_valid,
    output wire [4:0]  low_esrv_row,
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

    // Rows and anchor words. A request to the east neighbor is always for an
    // even row and one to the west neighbor for an odd row, so the partitions
    // drive a constant row bit 0, which has no timing arc in their views. The
    // router carries bits 4 to 1 and ties bit 0.
    reg [4:1] high_wsrv_row_upper;
    reg [4:1] low_esrv_row_upper;

    always @(posedge clk) begin
        high_wsrv_row_upper <= low_ereq_row[4:1];
        low_ersp_data       <= high_wsrv_rsp_data;
        low_esrv_row_upper  <= high_wreq_row[4:1];
        high_wrsp_data      <= low_esrv_rsp_data;
    end

    assign high_wsrv_row = {high_wsrv_row_upper, 1'b0};
    assign low_esrv_row  = {low_esrv_row_upper, 1'b1};

endmodule
