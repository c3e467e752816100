// Scale class to CDF row

module edec_cdf_stage (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         fire,
    output wire         queue_room,
    input  wire         queue_push,
    input  wire [5:0]   queue_class,
    input  wire [7:0]   queue_mean,
    input  wire [2:0]   queue_channel,
    input  wire         queue_last,

    output reg          row_valid,
    output reg  [2:0]   row_channel,
    output reg          row_last,
    output reg  [7:0]   row_mean,
    output reg  [255:0] row_data,
    input  wire         row_take,

    input  wire         table_write,
    input  wire [5:0]   table_row,
    input  wire [255:0] table_data,

    input  wire         bist_active,
    input  wire         bist_ce,
    input  wire         bist_we,
    input  wire [5:0]   bist_addr,
    input  wire         bist_data,

    output wire         ram_ce,
    output wire         ram_we,
    output wire [5:0]   ram_addr,
    output wire [255:0] ram_wdata,
    input  wire [255:0] ram_rdata
);

    // Symbol queue between fusion and the SRAM read
    wire [17:0] queue_head;
    wire        queue_valid;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [2:0]  queue_count;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [2:0]  queue_credit;
    wire        queue_pop;

    edec_fifo #(
        .WIDTH (18),
        .DEPTH (4),
        .ABITS (2)
    ) u_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (queue_push),
        .push_data ({queue_last, queue_channel, queue_mean, queue_class}),
        .pop       (queue_pop),
        .head      (queue_head),
        .not_empty (queue_valid),
        .count     (queue_count)
    );

    wire [5:0] head_class   = queue_head[5:0];
    wire [7:0] head_mean    = queue_head[13:6];
    wire [2:0] head_channel = queue_head[16:14];
    wire       head_last    = queue_head[17];

    // Count queue credits at issue so that fusion never overflows the queue
    assign queue_room = (queue_credit != 3'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            queue_credit <= 3'd4;
        end else if (fire && !queue_pop) begin
            queue_credit <= queue_credit - 3'd1;
        end else if (queue_pop && !fire) begin
            queue_credit <= queue_credit + 3'd1;
        end
    end

    // Symbol whose row is on the SRAM output this cycle
    reg        read_valid;
    reg  [5:0] read_class;
    reg  [2:0] read_channel;
    reg        read_last;
    reg  [7:0] read_mean;

    // The row register frees when the lane takes its symbol. While it is held,
    // the SRAM reads the waiting row again, so no second row register is needed.
    wire row_free = !row_valid || row_take;

    assign queue_pop = row_free && queue_valid;

    wire [5:0] read_addr = row_free ? head_class : read_class;
    wire       read_ce   = row_free ? queue_valid : read_valid;

    always @(posedge clk) begin
        if (queue_pop) begin
            read_class       <= head_class;
            read_channel     <= head_channel;
            read_last        <= head_last;
            read_mean        <= head_mean;
        end
    end

    always @(posedge clk) begin
        if (row_free && read_valid) begin
            row_data        <= ram_rdata;
            row_channel     <= read_channel;
            row_mean        <= read_mean;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            row_valid  <= 1'b0;
            row_last   <= 1'b0;
        end else if (row_free) begin
            read_valid <= queue_valid;
            row_valid  <= read_valid;
            row_last   <= read_valid && read_last;
        end
    end

    // Share the SRAM port with table writes and BIST
    assign ram_ce    = bist_active ? bist_ce : (table_write | read_ce);
    assign ram_we    = bist_active ? bist_we : table_write;
    assign ram_addr  = bist_active ? bist_addr : (table_write ? table_row : read_addr);
    assign ram_wdata = bist_active ? {256{bist_data}} : table_data;

endmodule
