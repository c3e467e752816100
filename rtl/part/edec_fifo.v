// Small register FIFO

module edec_fifo #(
    parameter WIDTH = 8,
    parameter DEPTH = 4,
    parameter ABITS = 2
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    input  wire             pop,
    output wire [WIDTH-1:0] head,
    output wire             not_empty,
    output wire [ABITS:0]   count
);

    reg [WIDTH-1:0] storage [0:DEPTH-1];
    reg [ABITS-1:0] write_ptr;
    reg [ABITS-1:0] read_ptr;
    reg [ABITS:0]   fill;

    // Store entries
    always @(posedge clk) begin
        if (push) begin
            storage[write_ptr] <= push_data;
        end
    end

    // Move pointers
    always @(posedge clk) begin
        if (!rst_n) begin
            write_ptr <= {ABITS{1'b0}};
            read_ptr  <= {ABITS{1'b0}};
            fill      <= {(ABITS+1){1'b0}};
        end else begin
            if (push) begin
                write_ptr <= write_ptr + 1'b1;
            end
            if (pop) begin
                read_ptr <= read_ptr + 1'b1;
            end
            if (push && !pop) begin
                fill <= fill + 1'b1;
            end else if (pop && !push) begin
                fill <= fill - 1'b1;
            end
        end
    end

    assign head      = storage[read_ptr];
    assign not_empty = (fill != {(ABITS+1){1'b0}});
    assign count     = fill;

endmodule
