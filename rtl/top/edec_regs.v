// Core-side register block

module edec_regs (
    input  wire        clk,
    input  wire        reset,
    input  wire        apb_reset,
    // crossing from the APB slave
    input  wire        req,
    input  wire [9:0]  req_addr,
    input  wire [31:0] req_wdata,
    input  wire        req_write,
    output reg         ack,
    output reg  [31:0] ack_rdata,
    output reg         ack_error,
    // power-state control
    input  wire [2:0]  power_state,
    input  wire        sw_ack_sync,
    input  wire        sw_en,
    input  wire        isolation,
    input  wire        ack_timeout,
    output reg         power_up,
    output reg         power_down,
    // tile control
    input  wire [7:0]  in_segment,
    input  wire [7:0]  in_anchor,
    input  wire [7:0]  in_nonanchor,
    input  wire [7:0]  weights_ready,
    input  wire [7:0]  loaded,
    input  wire [7:0]  stream_err,
    output reg         seg_start,
    output reg         ctx_ready,
    output wire [7:0]  command_mask,
    output wire [47:0] desc_rows,
    output wire [55:0] desc_cols,
    output wire [7:0]  desc_west,
    output wire [7:0]  desc_east,
    output wire [7:0]  desc_reuse,
    // BIST control
    input  wire        bist_running,
    input  wire        bist_done,
    input  wire [7:0]  bist_ran,
    input  wire [39:0] bist_fail,
    input  wire [7:0]  bist_busy,
    output reg         bist_start,
    // parameter bus
    output reg         cfg_issue,
    output reg  [7:0]  cfg_issue_mask,
    output reg  [9:0]  cfg_issue_addr,
    output wire [31:0] cfg_issue_data,
    input  wire        cfg_delivered,
    // clock wake-up for the partitions an access is about to reach
    output reg  [7:0]  wake
);

    localparam [2:0] IDLE     = 3'd0;
    localparam [2:0] DECODE   = 3'd1;
    localparam [2:0] CHECK1   = 3'd2;
    localparam [2:0] CHECK2   = 3'd3;
    localparam [2:0] COMMIT   = 3'd4;
    localparam [2:0] CFG_WAIT = 3'd5;
    localparam [2:0] ACK      = 3'd6;

    localparam [31:0] ID_VALUE = 32'h4544_4301;

    // word addresses
    localparam [9:0] A_ID          = 10'h000;
    localparam [9:0] A_PWR_CTRL    = 10'h004;
    localparam [9:0] A_PWR_STATUS  = 10'h005;
    localparam [9:0] A_ERR_STATUS  = 10'h006;
    localparam [9:0] A_PART_STATUS = 10'h008;
    localparam [9:0] A_SEG_START   = 10'h018;
    localparam [9:0] A_CTX_READY   = 10'h019;
    localparam [9:0] A_CFG_MASK    = 10'h020;
    localparam [9:0] A_CFG_ADDR    = 10'h021;
    localparam [9:0] A_CFG_DATA    = 10'h022;
    localparam [9:0] A_BIST_CTRL   = 10'h028;
    localparam [9:0] A_BIST_STATUS = 10'h029;
    localparam [9:0] A_BIST_FAIL0  = 10'h02A;
    localparam [9:0] A_BIST_FAIL1  = 10'h02B;

    wire        req_sync;
    reg  [2:0]  state;
    reg  [9:0]  acc_addr;
    reg  [31:0] acc_wdata;
    reg         acc_write;

    reg         sel_id;
    reg         sel_pwr_ctrl;
    reg         sel_pwr_status;
    reg         sel_err_status;
    reg         sel_part_status;
    reg         sel_desc;
    reg         sel_seg_start;
    reg         sel_ctx_ready;
    reg         sel_cfg_mask;
    reg         sel_cfg_addr;
    reg         sel_cfg_data;
    reg         sel_bist_ctrl;
    reg         sel_bist_status;
    reg         sel_bist_fail0;
    reg         sel_bist_fail1;
    reg  [31:0] read_value;

    reg  [5:0]  rows     [0:7];
    reg  [6:0]  cols     [0:7];
    reg  [7:0]  west;
    reg  [7:0]  east;
    reg  [7:0]  reuse;
    reg  [7:0]  desc_written;
    reg  [7:0]  cfg_mask;
    reg  [9:0]  cfg_addr;
    reg  [5:0]  errors;
    reg  [7:0]  stream_errors;

    wire        seg_ok;
    wire        ctx_ok;
    wire        cfg_ok;
    wire        up_ok;
    wire        down_ok;
    wire        bist_ok;
    wire        mapped;
    wire        read_only;
    wire        committing;
    wire        writing;
    wire        power_refused;
    wire        seg_refused;
    wire        ctx_refused;
    wire        cfg_refused;
    wire        bist_refused;
    wire        refused;
    wire        access_error;
    wire [5:0]  error_set;
    wire [5:0]  error_clear;
    wire [7:0]  stream_clear;
    wire [2:0]  desc_index;
    wire [7:0]  desc_select;

    edec_sync2 u_sync_req (
        .clk (clk),
        .d   (req),
        .q   (req_sync)
    );

    edec_access_check u_check (
        .clk           (clk),
        .wdata         (acc_wdata[7:0]),
        .cfg_mask      (cfg_mask),
        .cfg_page      (cfg_addr[9:8]),
        .desc_rows     (desc_rows),
        .desc_cols     (desc_cols),
        .desc_west     (west),
        .desc_east     (east),
        .desc_written  (desc_written),
        .in_segment    (in_segment),
        .in_anchor     (in_anchor),
        .in_nonanchor  (in_nonanchor),
        .weights_ready (weights_ready),
        .loaded        (loaded),
        .bist_busy     (bist_busy),
        .bist_running  (bist_running),
        .power_state   (power_state),
        .seg_ok        (seg_ok),
        .ctx_ok        (ctx_ok),
        .cfg_ok        (cfg_ok),
        .up_ok         (up_ok),
        .down_ok       (down_ok),
        .bist_ok       (bist_ok)
    );

    // Sequence one access: take it from the crossing, decode, check and
    // act. A parameter-bus write is acknowledged only once it has reached
    // partition 7.
    always @(posedge clk) begin
        if (reset || apb_reset) begin
            state <= IDLE;
            ack   <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (req_sync) begin
                        state <= DECODE;
                    end
                end
                DECODE: begin
                    state <= CHECK1;
                end
                CHECK1: begin
                    state <= CHECK2;
                end
                CHECK2: begin
                    state <= COMMIT;
                end
                COMMIT: begin
                    if (acc_write && sel_cfg_data && !cfg_refused) begin
                        state <= CFG_WAIT;
                    end else begin
                        state <= ACK;
                        ack   <= 1'b1;
                    end
                end
                CFG_WAIT: begin
                    if (cfg_delivered) begin
                        state <= ACK;
                        ack   <= 1'b1;
                    end
                end
                ACK: begin
                    if (!req_sync) begin
                        state <= IDLE;
                        ack   <= 1'b0;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Answer of the access. No reset clears it, because the APB side
    // learns of a core reset only through its own synchronizer and can
    // still take the answer of an acknowledged access meanwhile.
    always @(posedge clk) begin
        if (state == COMMIT) begin
            ack_rdata <= (acc_write || access_error) ? 32'd0 : read_value;
            ack_error <= access_error;
        end
    end

    // take the held access once the request is seen
    always @(posedge clk) begin
        if (state == IDLE && req_sync) begin
            acc_addr  <= req_addr;
            acc_wdata <= req_wdata;
            acc_write <= req_write;
        end
    end

    // decode
    always @(posedge clk) begin
        sel_id          <= acc_addr == A_ID;
        sel_pwr_ctrl    <= acc_addr == A_PWR_CTRL;
        sel_pwr_status  <= acc_addr == A_PWR_STATUS;
        sel_err_status  <= acc_addr == A_ERR_STATUS;
        sel_part_status <= acc_addr == A_PART_STATUS;
        sel_desc        <= acc_addr[9:3] == 7'h02;
        sel_seg_start   <= acc_addr == A_SEG_START;
        sel_ctx_ready   <= acc_addr == A_CTX_READY;
        sel_cfg_mask    <= acc_addr == A_CFG_MASK;
        sel_cfg_addr    <= acc_addr == A_CFG_ADDR;
        sel_cfg_data    <= acc_addr == A_CFG_DATA;
        sel_bist_ctrl   <= acc_addr == A_BIST_CTRL;
        sel_bist_status <= acc_addr == A_BIST_STATUS;
        sel_bist_fail0  <= acc_addr == A_BIST_FAIL0;
        sel_bist_fail1  <= acc_addr == A_BIST_FAIL1;
    end

    assign desc_index  = acc_addr[2:0];
    assign desc_select = 8'd1 << desc_index;

    // read data, write-only registers read as zero
    always @(posedge clk) begin
        read_value <= ({32{sel_id}} & ID_VALUE)
                    | ({32{sel_pwr_status}} & {25'd0, isolation, sw_en, sw_ack_sync, 1'b0, power_state})
                    | ({32{sel_err_status}} & {16'd0, stream_errors, 2'd0, errors})
                    | ({32{sel_part_status}} & {desc_written, weights_ready, in_segment, loaded})
                    | ({32{sel_desc}} & {13'd0, reuse[desc_index], east[desc_index], west[desc_index], 1'b0,
                                         cols[desc_index], 2'd0, rows[desc_index]})
                    | ({32{sel_cfg_mask}} & {24'd0, cfg_mask})
                    | ({32{sel_cfg_addr}} & {22'd0, cfg_addr})
                    | ({32{sel_bist_status}} & {16'd0, bist_ran, 6'd0, bist_done, bist_running})
                    | ({32{sel_bist_fail0}} & {12'd0, bist_fail[19:0]})
                    | ({32{sel_bist_fail1}} & {12'd0, bist_fail[39:20]});
    end

    // outcome of the access
    assign mapped        = sel_id | sel_pwr_ctrl | sel_pwr_status | sel_err_status | sel_part_status | sel_desc
                         | sel_seg_start | sel_ctx_ready | sel_cfg_mask | sel_cfg_addr | sel_cfg_data
                         | sel_bist_ctrl | sel_bist_status | sel_bist_fail0 | sel_bist_fail1;
    assign read_only     = sel_id | sel_pwr_status | sel_part_status | sel_bist_status | sel_bist_fail0 | sel_bist_fail1;
    assign committing    = state == COMMIT;
    assign writing       = committing & acc_write & mapped & ~read_only;
    assign power_refused = sel_pwr_ctrl & (acc_wdata[1:0] != 2'b00) & ~up_ok & ~down_ok;
    assign seg_refused   = sel_seg_start & ~seg_ok;
    assign ctx_refused   = sel_ctx_ready & ~ctx_ok;
    assign cfg_refused   = sel_cfg_data & ~cfg_ok;
    assign bist_refused  = sel_bist_ctrl & acc_wdata[0] & ~bist_ok;
    assign refused       = power_refused | seg_refused | ctx_refused | cfg_refused | bist_refused;
    assign access_error  = ~mapped | (acc_write & read_only) | (acc_write & refused);

    // commands
    always @(posedge clk) begin
        if (reset) begin
            power_up   <= 1'b0;
            power_down <= 1'b0;
            seg_start  <= 1'b0;
            ctx_ready  <= 1'b0;
            bist_start <= 1'b0;
            cfg_issue  <= 1'b0;
        end else begin
            power_up   <= writing & sel_pwr_ctrl & up_ok;
            power_down <= writing & sel_pwr_ctrl & down_ok;
            seg_start  <= writing & sel_seg_start & seg_ok;
            ctx_ready  <= writing & sel_ctx_ready & ctx_ok;
            bist_start <= writing & sel_bist_ctrl & acc_wdata[0] & bist_ok;
            cfg_issue  <= writing & sel_cfg_data & cfg_ok;
        end
    end

    assign command_mask   = acc_wdata[7:0];
    assign cfg_issue_data = acc_wdata;

    always @(posedge clk) begin
        if (writing && sel_cfg_data) begin
            cfg_issue_mask <= cfg_mask;
            cfg_issue_addr <= cfg_addr;
        end
    end

    // descriptors
    genvar p;
    generate
        for (p = 0; p < 8; p = p + 1) begin : gen_desc
            always @(posedge clk) begin
                if (reset) begin
                    rows[p]  <= 6'd0;
                    cols[p]  <= 7'd0;
                    west[p]  <= 1'b0;
                    east[p]  <= 1'b0;
                    reuse[p] <= 1'b0;
                end else if (writing && sel_desc && desc_select[p]) begin
                    rows[p]  <= acc_wdata[5:0];
                    cols[p]  <= acc_wdata[14:8];
                    west[p]  <= acc_wdata[16];
                    east[p]  <= acc_wdata[17];
                    reuse[p] <= acc_wdata[18];
                end
            end

            always @(posedge clk) begin
                if (reset) begin
                    desc_written[p] <= 1'b0;
                end else if (writing && sel_desc && desc_select[p]) begin
                    desc_written[p] <= 1'b1;
                end else if (writing && sel_seg_start && seg_ok && acc_wdata[p]) begin
                    desc_written[p] <= 1'b0;
                end
            end

            assign desc_rows[6*p+5:6*p] = rows[p];
            assign desc_cols[7*p+6:7*p] = cols[p];
        end
    endgenerate

    assign desc_west  = west;
    assign desc_east  = east;
    assign desc_reuse = reuse;

    // parameter-bus mask and address, which steps after every accepted write
    always @(posedge clk) begin
        if (reset) begin
            cfg_mask <= 8'h00;
            cfg_addr <= 10'd0;
        end else begin
            if (writing && sel_cfg_mask) begin
                cfg_mask <= acc_wdata[7:0];
            end
            if (writing && sel_cfg_addr) begin
                cfg_addr <= acc_wdata[9:0];
            end else if (writing && sel_cfg_data && cfg_ok) begin
                cfg_addr <= cfg_addr + 10'd1;
            end
        end
    end

    // error flags: events set, a written one clears, setting wins
    assign error_set    = {ctx_refused & writing, ack_timeout, bist_refused & writing,
                           cfg_refused & writing, power_refused & writing, seg_refused & writing};
    assign error_clear  = (writing & sel_err_status) ? acc_wdata[5:0] : 6'd0;
    assign stream_clear = (writing & sel_err_status) ? acc_wdata[15:8] : 8'd0;

    always @(posedge clk) begin
        if (reset) begin
            errors        <= 6'd0;
            stream_errors <= 8'h00;
        end else begin
            errors        <= (errors & ~error_clear) | error_set;
            stream_errors <= (stream_errors & ~stream_clear) | stream_err;
        end
    end

    // Open the clocks of the partitions that a segment start, BIST start or
    // parameter-bus write may reach, from decode until the access ends.
    always @(posedge clk) begin
        if (reset || apb_reset || state == IDLE) begin
            wake <= 8'h00;
        end else if (state == DECODE && acc_write) begin
            wake <= ({8{acc_addr == A_CFG_DATA}} & cfg_mask)
                  | ({8{acc_addr == A_SEG_START}} & acc_wdata[7:0])
                  | ({8{acc_addr == A_BIST_CTRL}} & {8{acc_wdata[0]}});
        end
    end

endmodule
