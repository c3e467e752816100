// Partition clock-gate enables

module edec_clock_enable (
    input  wire       clk,
    input  wire       reset,
    input  wire       test_mode,
    input  wire       switched_allowed,
    input  wire [7:0] in_segment,
    input  wire [7:0] wake,
    input  wire [7:0] bist_busy,
    input  wire [7:0] held_n,
    input  wire [7:0] part_rst_n_near,
    input  wire [7:0] lane_busy,
    output wire [7:0] part_clock_on,
    output reg  [7:0] part_clocked
);

    reg  [7:0] enable;
    reg  [7:0] enable_near;
    reg  [3:0] linger [0:7];
    wire [7:0] cause;
    wire [7:0] allowed;
    wire [7:0] lingering;

    assign cause   = in_segment | wake | bist_busy | ~held_n | ~part_rst_n_near | lane_busy;
    assign allowed = {{4{switched_allowed}}, 4'hF};

    // keep each gate open for 15 cycles after its last cause
    genvar p;
    generate
        for (p = 0; p < 8; p = p + 1) begin : gen_linger
            always @(posedge clk) begin
                if (reset || !allowed[p]) begin
                    linger[p] <= 4'd0;
                end else if (cause[p]) begin
                    linger[p] <= 4'd15;
                end else if (linger[p] != 4'd0) begin
                    linger[p] <= linger[p] - 4'd1;
                end
            end
            assign lingering[p] = linger[p] != 4'd0;
        end
    endgenerate

    // Partitions 0 to 3 come out of reset with their clocks running, so
    // that their own synchronous reset takes effect.
    always @(posedge clk) begin
        if (reset) begin
            enable       <= 8'h0F;
            enable_near  <= 8'h0F;
            part_clocked <= 8'h0F;
        end else begin
            enable       <= allowed & (cause | lingering);
            enable_near  <= enable;
            part_clocked <= part_clock_on;
        end
    end

    assign part_clock_on = enable_near | {8{test_mode}};

endmodule
