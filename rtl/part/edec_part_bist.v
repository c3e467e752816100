// March C- engine for the partition SRAMs

module edec_part_bist (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         bist_start,
    output reg          bist_done,
    output reg  [4:0]   bist_fail,

    output reg          active,
    output wire         table_ce,
    output wire         anchor_ce,
    output wire         we,
    output wire [7:0]   addr,
    output wire         data,

    input  wire [255:0] table_rdata,
    input  wire [255:0] anchor_rdata
);

    // Elements: up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0).
    // The march runs once with background 0 and once with background 1.
    reg        background;
    reg  [2:0] element;
    reg        second;
    reg  [7:0] address;
    reg  [1:0] drain;

    wire two_ops   = (element != 3'd0) && (element != 3'd5);
    wire reading   = (element == 3'd5) || (two_ops && !second);
    wire writing   = (element == 3'd0) || (two_ops && second);
    wire downward  = (element == 3'd3) || (element == 3'd4);
    wire op_ends   = !two_ops || second;
    wire range_end = downward ? (address == 8'd0) : (address == 8'd255);
    wire expected    = background ^ ((element == 3'd2) || (element == 3'd4));

    assign table_ce  = active && (address[7:6] == 2'b00);
    assign anchor_ce = active;
    assign we        = active && writing;
    assign addr      = address;
    assign data      = background ^ ((element == 3'd1) || (element == 3'd3));

    // Step through the march
    always @(posedge clk) begin
        if (!rst_n) begin
            active     <= 1'b0;
            background <= 1'b0;
            element    <= 3'd0;
            second     <= 1'b0;
            address    <= 8'd0;
            drain      <= 2'd0;
        end else if (bist_start) begin
            active     <= 1'b1;
            background <= 1'b0;
            element    <= 3'd0;
            second     <= 1'b0;
            address    <= 8'd0;
            drain      <= 2'd0;
        end else if (active) begin
            second <= two_ops && !second;
            if (op_ends) begin
                if (!range_end) begin
                    address <= downward ? address - 8'd1 : address + 8'd1;
                end else if (element != 3'd5) begin
                    element <= element + 3'd1;
                    address <= ((element == 3'd2) || (element == 3'd3)) ? 8'd255 : 8'd0;
                end else if (!background) begin
                    background <= 1'b1;
                    element    <= 3'd0;
                    address    <= 8'd0;
                end else begin
                    active <= 1'b0;
                    drain  <= 2'd3;
                end
            end
        end else if (drain != 2'd0) begin
            drain <= drain - 2'd1;
        end
    end

    // Compare reads in two steps to keep logic off the SRAM outputs
    reg        check_table;
    reg        check_anchor;
    reg        check_expect;
    reg        group_table_valid;
    reg        group_anchor_valid;
    reg [15:0] group_table;
    reg [15:0] group_anchor;
    integer    g;

    always @(posedge clk) begin
        check_expect <= expected;
        for (g = 0; g < 16; g = g + 1) begin
            group_table[g]  <= |(table_rdata[16*g +: 16] ^ {16{check_expect}});
            group_anchor[g] <= |(anchor_rdata[16*g +: 16] ^ {16{check_expect}});
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            check_table        <= 1'b0;
            check_anchor       <= 1'b0;
            group_table_valid  <= 1'b0;
            group_anchor_valid <= 1'b0;
            bist_fail          <= 5'd0;
            bist_done          <= 1'b0;
        end else begin
            check_table        <= table_ce && reading && !bist_start;
            check_anchor       <= anchor_ce && reading && !bist_start;
            group_table_valid  <= check_table;
            group_anchor_valid <= check_anchor;
            bist_done          <= (drain == 2'd1);
            if (bist_start) begin
                bist_fail <= 5'd0;
            end else begin
                if (group_table_valid && (group_table != 16'd0)) begin
                    bist_fail[0] <= 1'b1;
                end
                if (group_anchor_valid) begin
                    bist_fail[1] <= bist_fail[1] | (group_anchor[3:0] != 4'd0);
                    bist_fail[2] <= bist_fail[2] | (group_anchor[7:4] != 4'd0);
                    bist_fail[3] <= bist_fail[3] | (group_anchor[11:8] != 4'd0);
                    bist_fail[4] <= bist_fail[4] | (group_anchor[15:12] != 4'd0);
                end
            end
        end
    end

endmodule
