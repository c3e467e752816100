// Partition parameter registers

module edec_part_regs (
    input  wire          clk,
    input  wire          rst_n,

    input  wire          cfg_valid,
    input  wire [9:0]    cfg_addr,
    input  wire [31:0]   cfg_wdata,

    input  wire          bist_start,

    output reg  [255:0]  table_stage,
    output reg           table_write,
    output reg  [5:0]    table_row,
    output reg           loaded,

    output reg  [63:0]   gains,
    output reg  [2431:0] weights
);

    // Decode the local address
    wire       stage_hit  = cfg_valid && (cfg_addr[9:3] == 7'h00);
    wire       write_hit  = cfg_valid && (cfg_addr == 10'h008);
    wire       done_hit   = cfg_valid && (cfg_addr == 10'h009);
    wire       gain_hit   = cfg_valid && (cfg_addr[9:1] == 9'h008);
    wire       weight_hit = cfg_valid && (cfg_addr[9:7] == 3'b010) && (cfg_addr[3:0] <= 4'd9);
    wire [2:0] channel    = cfg_addr[6:4];
    wire [3:0] field      = cfg_addr[3:0];

    integer n;
    integer c;
    integer f;

    // Stage a CDF row and write it to the table
    always @(posedge clk) begin
        if (!rst_n) begin
            table_stage <= 256'd0;
        end else begin
            for (n = 0; n < 8; n = n + 1) begin
                if (stage_hit && (cfg_addr[2:0] == n[2:0])) begin
                    table_stage[32*n +: 32] <= cfg_wdata;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            table_write <= 1'b0;
            table_row   <= 6'd0;
            loaded      <= 1'b0;
        end else begin
            table_write <= write_hit;
            if (write_hit) begin
                table_row <= cfg_wdata[5:0];
            end
            if (bist_start) begin
                loaded <= 1'b0;
            end else if (done_hit) begin
                loaded <= 1'b1;
            end
        end
    end

    // Gains
    always @(posedge clk) begin
        if (!rst_n) begin
            gains <= 64'd0;
        end else begin
            if (gain_hit && !cfg_addr[0]) begin
                gains[31:0] <= cfg_wdata;
            end
            if (gain_hit && cfg_addr[0]) begin
                gains[63:32] <= cfg_wdata;
            end
        end
    end

    // Context weights and biases. WH holds only 16 bits, so the words
    // after it sit 16 bits lower in each channel's 304-bit set.
    always @(posedge clk) begin
        if (!rst_n) begin
            weights <= 2432'd0;
        end else begin
            for (c = 0; c < 8; c = c + 1) begin
                for (f = 0; f < 6; f = f + 1) begin
                    if (weight_hit && (channel == c[2:0]) && (field == f[3:0])) begin
                        weights[304*c + 32*f +: 32] <= cfg_wdata;
                    end
                end
                if (weight_hit && (channel == c[2:0]) && (field == 4'd6)) begin
                    weights[304*c + 192 +: 16] <= cfg_wdata[15:0];
                end
                for (f = 7; f < 10; f = f + 1) begin
                    if (weight_hit && (channel == c[2:0]) && (field == f[3:0])) begin
                        weights[304*c + 208 + 32*(f-7) +: 32] <= cfg_wdata;
                    end
                end
            end
        end
    end

endmodule
