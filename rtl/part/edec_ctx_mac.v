// Context MAC array

module edec_ctx_mac (
    input  wire          clk,
    input  wire          rst_n,

    input  wire [2431:0] weights,
    input  wire          pass_start,

    input  wire          nbr_valid,
    input  wire [31:0]   nbr_bytes,

    output wire          feature_valid,

    input  wire          fire,
    input  wire          fire_nonanchor,
    input  wire [13:0]   fire_param,
    input  wire [2:0]    fire_channel,
    input  wire          fire_last,

    output wire          queue_push,
    output wire [5:0]    queue_class,
    output wire [7:0]    queue_mean,
    output wire [2:0]    queue_channel,
    output wire          queue_last
);

    // Hold the weights of the channel that each stage takes next. Channels
    // always run 0 to 7 in order, so the 8-way select moves off the MAC path.
    reg  [2:0]   feature_channel;
    reg  [2:0]   fusion_channel;
    reg  [191:0] feature_set;
    reg  [111:0] fusion_set;
    reg  [191:0] feature_next;
    reg  [111:0] fusion_next;
    reg  [303:0] channel_set;
    integer      c;

    wire [2:0] feature_load = pass_start ? 3'd0 : feature_channel + 3'd1;
    wire [2:0] fusion_load  = pass_start ? 3'd0 : fusion_channel + 3'd1;
    wire       fusion_step  = fire && fire_nonanchor;

    always @(*) begin
        feature_next = 192'd0;
        fusion_next  = 112'd0;
        for (c = 0; c < 8; c = c + 1) begin
            channel_set  = weights[304*c +: 304];
            feature_next = feature_next | ({192{feature_load == c[2:0]}} & {channel_set[271:208], channel_set[127:0]});
            fusion_next  = fusion_next | ({112{fusion_load == c[2:0]}} & {channel_set[303:272], channel_set[207:128]});
        end
    end

    always @(posedge clk) begin
        if (pass_start || nbr_valid) begin
            feature_set <= feature_next;
        end
        if (pass_start || fusion_step) begin
            fusion_set <= fusion_next;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            feature_channel <= 3'd0;
            fusion_channel  <= 3'd0;
        end else begin
            if (pass_start || nbr_valid) begin
                feature_channel <= feature_load;
            end
            if (pass_start || fusion_step) begin
                fusion_channel <= fusion_load;
            end
        end
    end

    // Feature stage 1: four products per feature, in two partial sums
    reg  [71:0] sum_low;
    reg  [71:0] sum_high;
    reg  [7:0]  anchor_value [0:3];
    reg  [7:0]  w1 [0:3];
    reg  [15:0] w1_product [0:3];
    reg  [15:0] bias1;
    integer     j;
    integer     n;

    always @(*) begin
        for (n = 0; n < 4; n = n + 1) begin
            anchor_value[n] = nbr_bytes[8*n +: 8];
        end
        for (j = 0; j < 4; j = j + 1) begin
            for (n = 0; n < 4; n = n + 1) begin
                w1[n]         = feature_set[32*j + 8*n +: 8];
                w1_product[n] = {{8{w1[n][7]}}, w1[n]} * {{8{anchor_value[n][7]}}, anchor_value[n]};
            end
            bias1 = feature_set[128 + 16*j +: 16];
            sum_low[18*j +: 18]  = {{2{bias1[15]}}, bias1}
                                 + {{2{w1_product[0][15]}}, w1_product[0]}
                                 + {{2{w1_product[1][15]}}, w1_product[1]};
            sum_high[18*j +: 18] = {{2{w1_product[2][15]}}, w1_product[2]}
                                 + {{2{w1_product[3][15]}}, w1_product[3]};
        end
    end

    reg        fs1_valid;
    reg [71:0] fs1_low;
    reg [71:0] fs1_high;

    always @(posedge clk) begin
        if (nbr_valid) begin
            fs1_low  <= sum_low;
            fs1_high <= sum_high;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            fs1_valid <= 1'b0;
        end else begin
            fs1_valid <= nbr_valid;
        end
    end

    // Feature stage 2: ReLU, scale and clamp to 8 bits
    reg [31:0] feature;
    /* verilator lint_off UNUSEDSIGNAL */
    reg [17:0] feature_acc;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(*) begin
        for (j = 0; j < 4; j = j + 1) begin
            feature_acc = fs1_low[18*j +: 18] + fs1_high[18*j +: 18];
            if (feature_acc[17]) begin
                feature[8*j +: 8] = 8'd0;
            end else if (feature_acc[16:14] != 3'd0) begin
                feature[8*j +: 8] = 8'd255;
            end else begin
                feature[8*j +: 8] = feature_acc[13:6];
            end
        end
    end

    // Queue features until their parameter words arrive. The head sits in its
    // own register so that fusion starts from a flop, not a 16-way read mux.
    wire [31:0] queue_head;
    wire        queue_valid;
    reg  [31:0] feature_head;
    reg         head_valid;

    wire head_pop   = fire && fire_nonanchor;
    wire head_free  = !head_valid || head_pop;
    wire queue_pop  = head_free && queue_valid;
    wire queue_fill = fs1_valid && !(head_free && !queue_valid);

    /* verilator lint_off UNUSEDSIGNAL */
    wire [4:0]  feature_count;
    /* verilator lint_on UNUSEDSIGNAL */

    edec_fifo #(
        .WIDTH (32),
        .DEPTH (16),
        .ABITS (4)
    ) u_features (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (queue_fill),
        .push_data (feature),
        .pop       (queue_pop),
        .head      (queue_head),
        .not_empty (queue_valid),
        .count     (feature_count)
    );

    always @(posedge clk) begin
        if (head_free) begin
            feature_head <= queue_valid ? queue_head : feature;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
        end else if (head_free) begin
            head_valid <= queue_valid || fs1_valid;
        end
    end

    assign feature_valid = head_valid;

    // Fusion stage 1: products with the features and the hyperprior
    wire [7:0]   mean_in    = fire_param[7:0];
    wire [5:0]   class_in   = fire_param[13:8];
    wire [7:0]   weight_mh  = fusion_set[71:64];
    wire [7:0]   weight_sh  = fusion_set[79:72];
    wire [15:0]  bias_mean  = fusion_set[95:80];
    wire [15:0]  bias_scale = fusion_set[111:96];

    reg  [16:0] mean_product  [0:3];
    reg  [16:0] scale_product [0:3];
    reg  [7:0]  weight_m;
    reg  [7:0]  weight_s;
    reg  [7:0]  feature_in;

    always @(*) begin
        for (j = 0; j < 4; j = j + 1) begin
            weight_m         = fusion_set[8*j +: 8];
            weight_s         = fusion_set[32 + 8*j +: 8];
            feature_in       = feature_head[8*j +: 8];
            mean_product[j]  = {{9{weight_m[7]}}, weight_m} * {9'd0, feature_in};
            scale_product[j] = {{9{weight_s[7]}}, weight_s} * {9'd0, feature_in};
        end
    end

    wire [15:0] hyper_mean_product  = {{8{weight_mh[7]}}, weight_mh} * {{8{mean_in[7]}}, mean_in};
    wire [14:0] hyper_scale_product = {{7{weight_sh[7]}}, weight_sh} * {9'd0, class_in};

    wire [19:0] mean_low   = {{4{bias_mean[15]}}, bias_mean}
                           + {{3{mean_product[0][16]}}, mean_product[0]}
                           + {{3{mean_product[1][16]}}, mean_product[1]};
    wire [19:0] mean_high  = {{3{mean_product[2][16]}}, mean_product[2]}
                           + {{3{mean_product[3][16]}}, mean_product[3]}
                           + {{4{hyper_mean_product[15]}}, hyper_mean_product};
    wire [19:0] scale_low  = {{4{bias_scale[15]}}, bias_scale}
                           + {{3{scale_product[0][16]}}, scale_product[0]}
                           + {{3{scale_product[1][16]}}, scale_product[1]};
    wire [19:0] scale_high = {{3{scale_product[2][16]}}, scale_product[2]}
                           + {{3{scale_product[3][16]}}, scale_product[3]}
                           + {{5{hyper_scale_product[14]}}, hyper_scale_product};

    reg        f1_valid;
    reg        f1_nonanchor;
    reg [13:0] f1_param;
    reg [2:0]  f1_channel;
    reg        f1_last;
    reg [19:0] f1_mean_low;
    reg [19:0] f1_mean_high;
    reg [19:0] f1_scale_low;
    reg [19:0] f1_scale_high;

    always @(posedge clk) begin
        if (fire) begin
            f1_nonanchor <= fire_nonanchor;
            f1_param     <= fire_param;
            f1_channel   <= fire_channel;
            f1_last      <= fire_last;
        end
        if (fire && fire_nonanchor) begin
            f1_mean_low   <= mean_low;
            f1_mean_high  <= mean_high;
            f1_scale_low  <= scale_low;
            f1_scale_high <= scale_high;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            f1_valid <= 1'b0;
        end else begin
            f1_valid <= fire;
        end
    end

    // Fusion stage 2: final sums, mean saturation and class clamp
    /* verilator lint_off UNUSEDSIGNAL */
    wire [19:0] mean_acc  = f1_mean_low + f1_mean_high;
    wire [19:0] scale_acc = f1_scale_low + f1_scale_high;
    /* verilator lint_on UNUSEDSIGNAL */

    wire        mean_fits = (mean_acc[19:13] == {7{mean_acc[19]}});
    wire [7:0]  mean_sat  = mean_fits ? mean_acc[13:6] : (mean_acc[19] ? 8'h80 : 8'h7F);

    wire        scale_big = (scale_acc[18:12] != 7'd0);
    wire [5:0]  class_sat = scale_acc[19] ? 6'd0 : (scale_big ? 6'd63 : scale_acc[11:6]);

    assign queue_push    = f1_valid;
    assign queue_mean    = f1_nonanchor ? mean_sat : f1_param[7:0];
    assign queue_class   = f1_nonanchor ? class_sat : f1_param[13:8];
    assign queue_channel = f1_channel;
    assign queue_last    = f1_last;

endmodule
