// Isolation clamp to zero

module edec_iso_and #(
    parameter WIDTH = 1
) (
    input  wire [WIDTH-1:0] data,
    input  wire             enable,
    output wire [WIDTH-1:0] clamped
);

    genvar i;

    // one always-on AND2 per bit
    generate
        for (i = 0; i < WIDTH; i = i + 1) begin : gen_bit
            AND2x2_ASAP7_75t_R u_and (
                .A (data[i]),
                .B (enable),
                .Y (clamped[i])
            );
        end
    endgenerate

endmodule
