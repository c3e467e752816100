// Parameter bus stage

module edec_cfg_stage #(
    parameter HITS = 8
) (
    input  wire            clk,
    input  wire            reset,
    input  wire            in_track,
    input  wire [HITS-1:0] in_hit,
    input  wire [9:0]      in_addr,
    input  wire [31:0]     in_data,
    output reg             out_track,
    output reg  [HITS-1:0] out_hit,
    output reg  [9:0]      out_addr,
    output reg  [31:0]     out_data
);

    always @(posedge clk) begin
        if (reset) begin
            out_track <= 1'b0;
            out_hit   <= {HITS{1'b0}};
        end else begin
            out_track <= in_track;
            out_hit   <= in_hit;
        end
    end

    always @(posedge clk) begin
        out_addr <= in_addr;
        out_data <= in_data;
    end

endmodule
