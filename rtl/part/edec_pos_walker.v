// Raster walk over the positions of one pass

module edec_pos_walker (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       start,
    input  wire       start_nonanchor,
    input  wire       step,
    input  wire [5:0] rows,
    input  wire [6:0] cols,
    output reg  [4:0] row,
    output reg  [5:0] col,
    output reg        valid,
    output wire       last
);

    reg nonanchor;

    wire [6:0] col_next   = {1'b0, col} + 7'd2;
    wire       row_end    = (col_next >= cols);
    wire [5:0] row_last   = rows - 6'd1;
    wire [4:0] row_next   = row + 5'd1;

    assign last = valid && row_end && ({1'b0, row} == row_last);

    always @(posedge clk) begin
        if (!rst_n) begin
            row       <= 5'd0;
            col       <= 6'd0;
            valid     <= 1'b0;
            nonanchor <= 1'b0;
        end else if (start) begin
            row       <= 5'd0;
            col       <= {5'd0, start_nonanchor};
            valid     <= 1'b1;
            nonanchor <= start_nonanchor;
        end else if (step && valid) begin
            if (last) begin
                valid <= 1'b0;
            end else if (row_end) begin
                // First position of the next row has parity row + 1 + pass
                row <= row_next;
                col <= {5'd0, row_next[0] ^ nonanchor};
            end else begin
                col <= col_next[5:0];
            end
        end
    end

endmodule
