// Stream stage with registered ready

module edec_pipe_stage #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             reset,
    input  wire             in_valid,
    input  wire [WIDTH-1:0] in_data,
    output wire             in_ready,
    output wire             out_valid,
    output wire [WIDTH-1:0] out_data,
    input  wire             out_ready
);

    reg             main_valid;
    reg [WIDTH-1:0] main_data;
    reg             skid_valid;
    reg [WIDTH-1:0] skid_data;
    reg             ready_q;

    wire in_take;
    wire main_free;
    wire skid_fill;
    wire skid_next;

    assign in_take   = in_valid & ready_q;
    assign main_free = ~main_valid | out_ready;
    assign skid_fill = in_take & ~main_free;
    assign skid_next = ~main_free & (skid_valid | in_take);

    // control
    always @(posedge clk) begin
        if (reset) begin
            main_valid <= 1'b0;
            skid_valid <= 1'b0;
            ready_q    <= 1'b0;
        end else begin
            if (main_free) begin
                main_valid <= skid_valid | in_take;
            end
            skid_valid <= skid_next;
            ready_q    <= ~skid_next;
        end
    end

    // data, refilled from the skid entry first
    always @(posedge clk) begin
        if (main_free) begin
            if (skid_valid) begin
                main_data <= skid_data;
            end else if (in_take) begin
                main_data <= in_data;
            end
        end
        if (skid_fill) begin
            skid_data <= in_data;
        end
    end

    assign in_ready  = ready_q;
    assign out_valid = main_valid;
    assign out_data  = main_data;

endmodule
