// Anchor bank with one read bit stuck high

module mbist_ram_stuck (
    output wire [63:0] rd_out,
    input  wire [7:0]  addr_in,
    input  wire        we_in,
    input  wire [63:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);

    wire [63:0] read_word;

    fakeram_256x64 u_ram (
        .rd_out  (read_word),
        .addr_in (addr_in),
        .we_in   (we_in),
        .wd_in   (wd_in),
        .clk     (clk),
        .ce_in   (ce_in)
    );

    // hold bit 13 high
    assign rd_out = read_word | 64'h0000_0000_0000_2000;

endmodule
