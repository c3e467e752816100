// Two-flop synchronizer

module edec_sync2 (
    input  wire clk,
    input  wire d,
    output wire q
);

    reg stage1;
    reg stage2;

    // sample the foreign signal twice
    always @(posedge clk) begin
        stage1 <= d;
        stage2 <= stage1;
    end

    assign q = stage2;

endmodule
