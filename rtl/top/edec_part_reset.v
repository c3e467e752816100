// Partition restart resets

module edec_part_reset (
    input  wire       clk,
    input  wire       reset,
    input  wire       core_rst_n_sync,
    input  wire       test_mode,
    input  wire       switched_on,
    output reg  [7:0] held_n,
    output reg  [7:0] part_rst_n_near,
    output wire [7:0] part_rst_n
);

    reg [4:0] count;
    wire      count_done;

    assign count_done = count[4];

    // hold every partition for 16 cycles after the core reset
    always @(posedge clk) begin
        if (reset) begin
            count <= 5'd0;
        end else if (!count_done) begin
            count <= count + 5'd1;
        end
    end

    // partitions 4 to 7 are also held whenever they are not on
    always @(posedge clk) begin
        if (reset) begin
            held_n          <= 8'h00;
            part_rst_n_near <= 8'h00;
        end else begin
            held_n          <= {{4{count_done & switched_on}}, {4{count_done}}};
            part_rst_n_near <= held_n;
        end
    end

    // scan controls the partitions through the synchronized core reset
    assign part_rst_n = test_mode ? {8{core_rst_n_sync}} : part_rst_n_near;

endmodule
