// Neighbor fetch for the context network

module edec_ctx_fetch (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         pass_start,
    input  wire         start_nonanchor,
    input  wire [5:0]   start_rows,
    input  wire [6:0]   start_cols,
    input  wire         start_west_edge,
    input  wire         start_east_edge,

    input  wire [5:0]   rows,
    input  wire [6:0]   cols,
    input  wire         west_edge,
    input  wire         east_edge,

    input  wire         read_ok,
    output wire         read_request,
    output reg  [31:0]  read_addr,
    input  wire [255:0] bank_rdata,

    output reg          ga_wreq_valid,
    output reg  [4:0]   ga_wreq_row,
    input  wire         ga_wrsp_valid,
    input  wire [63:0]  ga_wrsp_data,
    output reg          ga_ereq_valid,
    output reg  [4:0]   ga_ereq_row,
    input  wire         ga_ersp_valid,
    input  wire [63:0]  ga_ersp_data,

    input  wire         feature_pop,

    output reg          nbr_valid,
    output reg  [31:0]  nbr_bytes
);

    // Walk the non-anchor positions
    wire [4:0] y;
    wire [5:0] x;
    wire       pos_valid;
    /* verilator lint_off UNUSEDSIGNAL */
    wire       pos_last;
    /* verilator lint_on UNUSEDSIGNAL */

    edec_pos_walker u_walker (
        .clk             (clk),
        .rst_n           (rst_n),
        .start           (pass_start && start_nonanchor),
        .start_nonanchor (1'b1),
        .step            (read_request),
        .rows            (rows),
        .cols            (cols),
        .row             (y),
        .col             (x),
        .valid           (pos_valid),
        .last            (pos_last)
    );

    // Locate the four neighbors, which always fall in four different banks
    wire [4:0] y_up    = y - 5'd1;
    wire [4:0] y_down  = y + 5'd1;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [5:0] x_left  = x - 6'd1;
    wire [5:0] x_right = x + 6'd1;
    /* verilator lint_on UNUSEDSIGNAL */

    wire [1:0] bank_n = {y_up[0], x[1] ^ y_up[1]};
    wire [1:0] bank_s = {y_down[0], x[1] ^ y_down[1]};
    wire [1:0] bank_w = {y[0], x_left[1] ^ y[1]};
    wire [1:0] bank_e = {y[0], x_right[1] ^ y[1]};
    wire [7:0] word_n = {y_up[4:1], x[5:2]};
    wire [7:0] word_s = {y_down[4:1], x[5:2]};
    wire [7:0] word_w = {y[4:1], x_left[5:2]};
    wire [7:0] word_e = {y[4:1], x_right[5:2]};

    integer b;

    always @(*) begin
        for (b = 0; b < 4; b = b + 1) begin
            if (bank_n == b[1:0]) begin
                read_addr[8*b +: 8] = word_n;
            end else if (bank_s == b[1:0]) begin
                read_addr[8*b +: 8] = word_s;
            end else if (bank_w == b[1:0]) begin
                read_addr[8*b +: 8] = word_w;
            end else begin
                read_addr[8*b +: 8] = word_e;
            end
        end
    end

    // Apply the zero rules of the tile edges
    wire       zero_n    = (y == 5'd0);
    wire       zero_s    = ({1'b0, y} + 6'd1 >= rows);
    wire       at_west   = (x == 6'd0);
    wire       at_east   = (x == 6'd63);
    wire       gather_w  = at_west && !west_edge;
    wire       gather_e  = at_east && !east_edge;
    wire       zero_w    = at_west && west_edge;
    wire       zero_e    = at_east ? east_edge : ({1'b0, x} + 7'd1 >= cols);

    // Gather holding registers
    reg        west_hold_valid;
    reg [63:0] west_hold;
    reg        east_hold_valid;
    reg [63:0] east_hold;

    // Reserve room for all 8 features of a position before reading it,
    // so that the feature stream never stalls inside a position
    reg  [4:0] credit;
    reg        inflight;

    // Read the next position from channel 4 on. Its words may then replace the
    // neighbor register before channels 6 and 7 are done, which the tail keeps.
    // The two spare cycles absorb the bank cycles taken by gather service.
    reg        next_loaded;
    reg  [2:0] nbr_channel;

    wire       room      = (credit >= 5'd8);
    wire       nbr_ends  = !nbr_valid || nbr_channel[2];
    wire       have_west = !gather_w || west_hold_valid;
    wire       have_east = !gather_e || east_hold_valid;

    assign read_request = pos_valid && nbr_ends && !next_loaded && !inflight && room && read_ok
                          && have_west && have_east;

    always @(posedge clk) begin
        if (!rst_n) begin
            credit <= 5'd16;
        end else begin
            credit <= credit - (read_request ? 5'd8 : 5'd0) + {4'd0, feature_pop};
        end
    end

    // Remember how to unscramble the banks of the read in flight
    reg [1:0] sel_n;
    reg [1:0] sel_s;
    reg [1:0] sel_w;
    reg [1:0] sel_e;
    reg       use_zero_n;
    reg       use_zero_s;
    reg       use_zero_w;
    reg       use_zero_e;
    reg       use_gather_w;
    reg       use_gather_e;

    always @(posedge clk) begin
        if (read_request) begin
            sel_n        <= bank_n;
            sel_s        <= bank_s;
            sel_w        <= bank_w;
            sel_e        <= bank_e;
            use_zero_n   <= zero_n;
            use_zero_s   <= zero_s;
            use_zero_w   <= zero_w;
            use_zero_e   <= zero_e;
            use_gather_w <= gather_w;
            use_gather_e <= gather_e;
        end
    end

    // Capture the neighbor words
    wire [63:0] read_n = bank_rdata[64*sel_n +: 64];
    wire [63:0] read_s = bank_rdata[64*sel_s +: 64];
    wire [63:0] read_w = bank_rdata[64*sel_w +: 64];
    wire [63:0] read_e = bank_rdata[64*sel_e +: 64];

    reg [255:0] nbr_register;
    reg [63:0]  tail;
    integer     n;

    always @(posedge clk) begin
        if (inflight) begin
            for (n = 0; n < 4; n = n + 1) begin
                tail[16*n +: 16] <= nbr_register[64*n + 48 +: 16];
            end
        end
    end

    // Pick the current channel's byte of each neighbor with a one-hot select
    // made a cycle ahead: bits 0 to 7 take the neighbor register, bits 8 and 9
    // take channels 6 and 7 from the tail
    reg  [9:0] byte_select;
    reg  [9:0] select_next;
    wire [2:0] channel_next = nbr_channel + 3'd1;
    wire       from_tail    = next_loaded || inflight;
    integer    k;

    always @(*) begin
        select_next = 10'd0;
        if (nbr_valid && (nbr_channel != 3'd7)) begin
            if (from_tail) begin
                select_next[9] = channel_next[0];
                select_next[8] = !channel_next[0];
            end else begin
                select_next[{1'b0, channel_next}] = 1'b1;
            end
        end else if (inflight || next_loaded) begin
            select_next[0] = 1'b1;
        end
    end

    always @(*) begin
        for (n = 0; n < 4; n = n + 1) begin
            nbr_bytes[8*n +: 8] = ({8{byte_select[8]}} & tail[16*n +: 8])
                                | ({8{byte_select[9]}} & tail[16*n + 8 +: 8]);
            for (k = 0; k < 8; k = k + 1) begin
                nbr_bytes[8*n +: 8] = nbr_bytes[8*n +: 8] | ({8{byte_select[k]}} & nbr_register[64*n + 8*k +: 8]);
            end
        end
    end

    always @(posedge clk) begin
        if (inflight) begin
            nbr_register[63:0]    <= use_zero_n ? 64'd0 : read_n;
            nbr_register[127:64]  <= use_zero_s ? 64'd0 : read_s;
            nbr_register[191:128] <= use_zero_w ? 64'd0 : (use_gather_w ? west_hold : read_w);
            nbr_register[255:192] <= use_zero_e ? 64'd0 : (use_gather_e ? east_hold : read_e);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            inflight    <= 1'b0;
            nbr_valid   <= 1'b0;
            nbr_channel <= 3'd0;
            next_loaded <= 1'b0;
            byte_select <= 10'd0;
        end else begin
            inflight    <= read_request;
            byte_select <= select_next;
            if (nbr_valid && (nbr_channel != 3'd7)) begin
                nbr_channel <= channel_next;
                if (inflight) begin
                    next_loaded <= 1'b1;
                end
            end else if (inflight || next_loaded) begin
                nbr_valid   <= 1'b1;
                nbr_channel <= 3'd0;
                next_loaded <= 1'b0;
            end else begin
                nbr_valid <= 1'b0;
            end
        end
    end

    // Request west anchors (column 63 of p-1) for odd rows, east anchors
    // (column 0 of p+1) for even rows, one outstanding per direction
    reg        west_active;
    reg        west_wait;
    reg [5:0]  west_row;
    reg        east_active;
    reg        east_wait;
    reg [5:0]  east_row;

    wire west_first = start_nonanchor && !start_west_edge && (start_rows >= 6'd2);
    wire east_first = start_nonanchor && !start_east_edge && (start_cols == 7'd64);
    wire west_ask   = west_active && !west_wait && !west_hold_valid && (west_row < rows);
    wire east_ask   = east_active && !east_wait && !east_hold_valid && (east_row < rows);
    wire west_used  = inflight && use_gather_w;
    wire east_used  = inflight && use_gather_e;

    always @(posedge clk) begin
        if (ga_wrsp_valid) begin
            west_hold <= ga_wrsp_data;
        end
        if (ga_ersp_valid) begin
            east_hold <= ga_ersp_data;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            west_active     <= 1'b0;
            west_wait       <= 1'b0;
            west_row        <= 6'd0;
            west_hold_valid <= 1'b0;
            ga_wreq_valid   <= 1'b0;
            ga_wreq_row     <= 5'd0;
        end else if (pass_start) begin
            west_active     <= start_nonanchor && !start_west_edge;
            west_wait       <= west_first;
            west_row        <= 6'd1;
            west_hold_valid <= 1'b0;
            ga_wreq_valid   <= west_first;
            ga_wreq_row     <= 5'd1;
        end else begin
            ga_wreq_valid <= west_ask;
            if (west_ask) begin
                ga_wreq_row <= west_row[4:0];
                west_wait   <= 1'b1;
            end else if (ga_wrsp_valid) begin
                west_wait <= 1'b0;
            end
            if (ga_wrsp_valid) begin
                west_hold_valid <= 1'b1;
            end else if (west_used) begin
                west_hold_valid <= 1'b0;
                west_row        <= west_row + 6'd2;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            east_active     <= 1'b0;
            east_wait       <= 1'b0;
            east_row        <= 6'd0;
            east_hold_valid <= 1'b0;
            ga_ereq_valid   <= 1'b0;
            ga_ereq_row     <= 5'd0;
        end else if (pass_start) begin
            east_active     <= east_first;
            east_wait       <= east_first;
            east_row        <= 6'd0;
            east_hold_valid <= 1'b0;
            ga_ereq_valid   <= east_first;
            ga_ereq_row     <= 5'd0;
        end else begin
            ga_ereq_valid <= east_ask;
            if (east_ask) begin
                ga_ereq_row <= east_row[4:0];
                east_wait   <= 1'b1;
            end else if (ga_ersp_valid) begin
                east_wait <= 1'b0;
            end
            if (ga_ersp_valid) begin
                east_hold_valid <= 1'b1;
            end else if (east_used) begin
                east_hold_valid <= 1'b0;
                east_row        <= east_row + 6'd2;
            end
        end
    end

endmodule
