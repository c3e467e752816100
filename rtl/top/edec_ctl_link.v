// Control link to one partition

module edec_ctl_link (
    input  wire       clk,
    input  wire       reset_request,
    input  wire       part_clocked,
    // from tile and BIST control
    input  wire       start_request,
    input  wire       pass_request,
    input  wire [5:0] rows_request,
    input  wire [6:0] cols_request,
    input  wire       west_edge_request,
    input  wire       east_edge_request,
    input  wire       bist_start_request,
    input  wire       part_rst_n_request,
    // partition ports
    output reg        ctl_start,
    output reg        ctl_pass,
    output reg  [5:0] ctl_rows,
    output reg  [6:0] ctl_cols,
    output reg        ctl_west_edge,
    output reg        ctl_east_edge,
    output reg        bist_start,
    output reg        part_rst_n,
    input  wire       ctl_done,
    input  wire       ctl_loaded,
    input  wire       ctl_stream_err,
    input  wire       bist_done,
    input  wire [4:0] bist_fail,
    // to tile and BIST control
    output reg        done,
    output reg        loaded,
    output reg        stream_err,
    output reg        bist_finished,
    output reg  [4:0] bist_fail_bits
);

    reg       reset;
    reg       loaded_near;
    reg       stream_err_near;
    reg       bist_finished_near;
    reg [4:0] bist_fail_near;

    // keep a local copy of the reset beside the partition
    always @(posedge clk) begin
        reset <= reset_request;
    end

    // Register the restart reset next to the partition, since its source
    // sits at the south end of the column
    always @(posedge clk) begin
        part_rst_n <= part_rst_n_request;
    end

    // register the commands next to the partition
    always @(posedge clk) begin
        if (reset) begin
            ctl_start  <= 1'b0;
            bist_start <= 1'b0;
        end else begin
            ctl_start  <= start_request;
            bist_start <= bist_start_request;
        end
    end

    always @(posedge clk) begin
        ctl_pass      <= pass_request;
        ctl_rows      <= rows_request;
        ctl_cols      <= cols_request;
        ctl_west_edge <= west_edge_request;
        ctl_east_edge <= east_edge_request;
    end

    // Take a pulse only when the partition was clocked in the cycle before,
    // because a stopped partition holds its last output. The pass-done mark
    // takes one stage only, since it sets the pause between two passes.
    always @(posedge clk) begin
        if (reset) begin
            loaded_near        <= 1'b0;
            stream_err_near    <= 1'b0;
            bist_finished_near <= 1'b0;
            done               <= 1'b0;
            loaded             <= 1'b0;
            stream_err         <= 1'b0;
            bist_finished      <= 1'b0;
        end else begin
            done               <= ctl_done & part_clocked;
            loaded_near        <= ctl_loaded;
            stream_err_near    <= ctl_stream_err & part_clocked;
            bist_finished_near <= bist_done & part_clocked;
            loaded             <= loaded_near;
            stream_err         <= stream_err_near;
            bist_finished      <= bist_finished_near;
        end
    end

    // fail bits are held by the partition until its next start
    always @(posedge clk) begin
        bist_fail_near <= bist_fail;
        bist_fail_bits <= bist_fail_near;
    end

endmodule
