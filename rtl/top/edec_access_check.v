// Refusal checks of register writes

module edec_access_check (
    input  wire        clk,
    input  wire [7:0]  wdata,
    input  wire [7:0]  cfg_mask,
    input  wire [1:0]  cfg_page,
    input  wire [47:0] desc_rows,
    input  wire [55:0] desc_cols,
    input  wire [7:0]  desc_west,
    input  wire [7:0]  desc_east,
    input  wire [7:0]  desc_written,
    input  wire [7:0]  in_segment,
    input  wire [7:0]  in_anchor,
    input  wire [7:0]  in_nonanchor,
    input  wire [7:0]  weights_ready,
    input  wire [7:0]  loaded,
    input  wire [7:0]  bist_busy,
    input  wire        bist_running,
    input  wire [2:0]  power_state,
    output reg         seg_ok,
    output reg         ctx_ok,
    output reg         cfg_ok,
    output reg         up_ok,
    output reg         down_ok,
    output reg         bist_ok
);

    localparam [2:0] OFF     = 3'd0;
    localparam [2:0] UP_WAIT = 3'd1;
    localparam [2:0] ON      = 3'd3;

    wire [7:0] mask;
    wire [7:0] part_on;
    wire [7:0] lowest;
    wire [7:0] highest;
    wire [7:0] rise_less_one;
    wire       one_run;
    wire [7:0] member_ok;
    wire [6:0] link_ok;
    wire       cfg_low;
    wire       cfg_low_bad;
    wire       cfg_high_bad;

    reg        one_run_q;
    reg  [7:0] member_ok_q;
    reg  [6:0] link_ok_q;
    reg        ctx_bad_q;
    reg        cfg_ok_q;
    reg        up_ok_q;
    reg        down_ok_q;
    reg        bist_ok_q;

    assign mask    = wdata[7:0];
    assign part_on = {{4{power_state == ON}}, 4'hF};

    // the mask must be one run: exactly one member without a member below
    assign lowest        = mask & ~{mask[6:0], 1'b0};
    assign highest       = mask & ~{1'b0, mask[7:1]};
    assign rise_less_one = lowest - 8'd1;
    assign one_run       = (lowest != 8'd0) & ((lowest & rise_less_one) == 8'd0);

    // members: ready to start, edges set at both ends of the run
    genvar p;
    generate
        for (p = 0; p < 8; p = p + 1) begin : gen_member
            wire [5:0] rows;
            wire [6:0] cols;
            assign rows = desc_rows[6*p+5:6*p];
            assign cols = desc_cols[7*p+6:7*p];
            assign member_ok[p] = ~mask[p] | (desc_written[p] & part_on[p] & ~in_segment[p] & loaded[p]
                                  & ~bist_busy[p] & (rows != 6'd0) & (rows <= 6'd32)
                                  & (cols >= 7'd2) & (cols <= 7'd64)
                                  & (~lowest[p] | desc_west[p]) & (~highest[p] | desc_east[p]));
        end

        // inner links: both flags clear, full width below, equal rows
        for (p = 0; p < 7; p = p + 1) begin : gen_link
            assign link_ok[p] = ~(mask[p] & mask[p+1])
                                | (~desc_east[p] & ~desc_west[p+1]
                                   & (desc_cols[7*p+6:7*p] == 7'd64)
                                   & (desc_rows[6*p+5:6*p] == desc_rows[6*p+11:6*p+6]));
        end
    endgenerate

    // parameter-bus writes below 0x100 go to the CDF table and gains
    assign cfg_low      = cfg_page == 2'b00;
    assign cfg_low_bad  = |(cfg_mask & (~part_on | in_segment | bist_busy));
    assign cfg_high_bad = |(cfg_mask & (~part_on | bist_busy | in_nonanchor | weights_ready)) | (cfg_mask == 8'h00);

    // first stage
    always @(posedge clk) begin
        one_run_q   <= one_run;
        member_ok_q <= member_ok;
        link_ok_q   <= link_ok;
        ctx_bad_q   <= |(mask & ~in_anchor);
        cfg_ok_q    <= cfg_low ? ~cfg_low_bad : ~cfg_high_bad;
        up_ok_q     <= (wdata[1:0] == 2'b01) & (power_state == OFF);
        down_ok_q   <= (wdata[1:0] == 2'b10) & ((power_state == UP_WAIT) | (power_state == ON))
                       & ~|(in_segment[7:4] | bist_busy[7:4]);
        bist_ok_q   <= ~|in_segment & ~bist_running & ((power_state == OFF) | (power_state == ON));
    end

    // second stage
    always @(posedge clk) begin
        seg_ok  <= one_run_q & (&member_ok_q) & (&link_ok_q);
        ctx_ok  <= ~ctx_bad_q;
        cfg_ok  <= cfg_ok_q;
        up_ok   <= up_ok_q;
        down_ok <= down_ok_q;
        bist_ok <= bist_ok_q;
    end

endmodule
