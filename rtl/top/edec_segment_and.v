// AND over the members of each segment

module edec_segment_and (
    input  wire [6:0] link,
    input  wire [7:0] member,
    output wire [7:0] all
);

    wire [7:0] from_below;
    wire [7:0] from_above;

    // collect upward and downward along the links
    assign from_below[0] = member[0];
    assign from_above[7] = member[7];

    genvar p;
    generate
        for (p = 1; p < 8; p = p + 1) begin : gen_below
            assign from_below[p] = member[p] & (~link[p-1] | from_below[p-1]);
        end
        for (p = 0; p < 7; p = p + 1) begin : gen_above
            assign from_above[p] = member[p] & (~link[p] | from_above[p+1]);
        end
    endgenerate

    assign all = from_below & from_above;

endmodule
