// Anchor store of four banks

module edec_anchor_store (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         pass_start,
    input  wire         start_nonanchor,
    input  wire [5:0]   rows,
    input  wire [6:0]   cols,

    input  wire         value_valid,
    input  wire [7:0]   value,
    input  wire [2:0]   value_channel,
    output reg          write_last_done,

    input  wire         read_request,
    input  wire [31:0]  read_addr,
    output wire         read_ok,

    input  wire         ga_wsrv_valid,
    input  wire [4:0]   ga_wsrv_row,
    output reg          ga_wsrv_rsp_valid,
    output reg  [63:0]  ga_wsrv_rsp_data,
    input  wire         ga_esrv_valid,
    input  wire [4:0]   ga_esrv_row,
    output reg          ga_esrv_rsp_valid,
    output reg  [63:0]  ga_esrv_rsp_data,

    input  wire         bist_active,
    input  wire         bist_ce,
    input  wire         bist_we,
    input  wire [7:0]   bist_addr,
    input  wire         bist_data,

    output reg  [3:0]   bank_ce,
    output reg  [3:0]   bank_we,
    output reg  [31:0]  bank_addr,
    output wire [63:0]  bank_wdata,
    input  wire [255:0] bank_rdata
);

    // Assemble the 8 channels of one anchor position
    reg        writing;
    reg [63:0] assembly;
    reg        write_pending;

    wire [4:0] write_row;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [5:0] write_col;
    wire       write_pos_valid;
    /* verilator lint_on UNUSEDSIGNAL */
    wire       write_pos_last;

    edec_pos_walker u_write_walker (
        .clk             (clk),
        .rst_n           (rst_n),
        .start           (pass_start && !start_nonanchor),
        .start_nonanchor (1'b0),
        .step            (write_pending),
        .rows            (rows),
        .cols            (cols),
        .row             (write_row),
        .col             (write_col),
        .valid           (write_pos_valid),
        .last            (write_pos_last)
    );

    wire [1:0] write_bank = {write_row[0], write_col[1] ^ write_row[1]};
    wire [7:0] write_word = {write_row[4:1], write_col[5:2]};
    wire       store      = writing && value_valid;

    // Select the byte with constant indices. Yosys writes a variable part-select
    // target back as a select at a negative offset, which Verilator misreads.
    integer c;

    always @(posedge clk) begin
        for (c = 0; c < 8; c = c + 1) begin
            if (store && (value_channel == c[2:0])) begin
                assembly[8*c +: 8] <= value;
            end
        end
    end

    // Write a completed word in the next cycle, ahead of every read
    always @(posedge clk) begin
        if (!rst_n) begin
            writing         <= 1'b0;
            write_pending   <= 1'b0;
            write_last_done <= 1'b0;
        end else begin
            write_pending   <= store && (value_channel == 3'd7);
            write_last_done <= write_pending && write_pos_last;
            if (pass_start) begin
                writing <= !start_nonanchor;
            end else if (write_pending && write_pos_last) begin
                writing <= 1'b0;
            end
        end
    end

    // Hold gather requests until their bank is free
    reg       west_pending;
    reg [4:0] west_row;
    reg       east_pending;
    reg [4:0] east_row;

    wire [1:0] west_bank  = {west_row[0], west_row[1]};
    wire [7:0] west_word  = {west_row[4:1], 4'h0};
    wire [1:0] east_bank  = {east_row[0], ~east_row[1]};
    wire [7:0] east_word  = {east_row[4:1], 4'hF};

    wire west_serve = west_pending && !(write_pending && (west_bank == write_bank));
    wire east_serve = east_pending && !(write_pending && (east_bank == write_bank))
                                   && !(west_serve && (east_bank == west_bank));

    // Own reads take all four banks, so they wait for any other access
    assign read_ok = !write_pending && !west_pending && !east_pending;

    always @(posedge clk) begin
        if (ga_wsrv_valid) begin
            west_row <= ga_wsrv_row;
        end
        if (ga_esrv_valid) begin
            east_row <= ga_esrv_row;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            west_pending <= 1'b0;
            east_pending <= 1'b0;
        end else begin
            west_pending <= ga_wsrv_valid || (west_pending && !west_serve);
            east_pending <= ga_esrv_valid || (east_pending && !east_serve);
        end
    end

    // Return the read word one cycle after the bank read
    reg       west_reading;
    reg [1:0] west_read_bank;
    reg       east_reading;
    reg [1:0] east_read_bank;

    always @(posedge clk) begin
        if (west_serve) begin
            west_read_bank <= west_bank;
        end
        if (east_serve) begin
            east_read_bank <= east_bank;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            west_reading      <= 1'b0;
            east_reading      <= 1'b0;
            ga_wsrv_rsp_valid <= 1'b0;
            ga_wsrv_rsp_data  <= 64'd0;
            ga_esrv_rsp_valid <= 1'b0;
            ga_esrv_rsp_data  <= 64'd0;
        end else begin
            west_reading      <= west_serve;
            east_reading      <= east_serve;
            ga_wsrv_rsp_valid <= west_reading;
            ga_esrv_rsp_valid <= east_reading;
            if (west_reading) begin
                ga_wsrv_rsp_data <= bank_rdata[64*west_read_bank +: 64];
            end
            if (east_reading) begin
                ga_esrv_rsp_data <= bank_rdata[64*east_read_bank +: 64];
            end
        end
    end

    // Drive the bank pins
    integer b;

    always @(*) begin
        for (b = 0; b < 4; b = b + 1) begin
            if (bist_active) begin
                bank_ce[b]         = bist_ce;
                bank_we[b]         = bist_we;
                bank_addr[8*b +: 8] = bist_addr;
            end else if (write_pending && (write_bank == b[1:0])) begin
                bank_ce[b]         = 1'b1;
                bank_we[b]         = 1'b1;
                bank_addr[8*b +: 8] = write_word;
            end else if (west_serve && (west_bank == b[1:0])) begin
                bank_ce[b]         = 1'b1;
                bank_we[b]         = 1'b0;
                bank_addr[8*b +: 8] = west_word;
            end else if (east_serve && (east_bank == b[1:0])) begin
                bank_ce[b]         = 1'b1;
                bank_we[b]         = 1'b0;
                bank_addr[8*b +: 8] = east_word;
            end else begin
                bank_ce[b]         = read_request;
                bank_we[b]         = 1'b0;
                bank_addr[8*b +: 8] = read_addr[8*b +: 8];
            end
        end
    end

    assign bank_wdata = bist_active ? {64{bist_data}} : assembly;

endmodule
