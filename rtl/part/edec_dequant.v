// Dequantization and latent output

module edec_dequant (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        in_valid,
    input  wire [7:0]  in_residual,
    input  wire [7:0]  in_gain,
    input  wire [15:0] in_scaled_mean,
    input  wire [2:0]  in_channel,
    input  wire        in_last,

    input  wire        fire,
    output wire        out_room,

    output reg         value_valid,
    output reg  [2:0]  value_channel,
    output wire [7:0]  value,

    output reg         lat_valid,
    output reg  [7:0]  lat_data,
    input  wire        lat_ready,

    output reg         last_accepted
);

    // Scale the residual while the state takes its last turn
    reg  [15:0] scaled_residual;
    reg  [15:0] scaled_mean;
    reg         value_last;

    always @(posedge clk) begin
        if (in_valid) begin
            scaled_residual <= {{8{in_residual[7]}}, in_residual} * {8'd0, in_gain};
            scaled_mean     <= in_scaled_mean;
            value_channel   <= in_channel;
            value_last      <= in_last;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            value_valid <= 1'b0;
        end else begin
            value_valid <= in_valid;
        end
    end

    // Round and saturate
    /* verilator lint_off UNUSEDSIGNAL */
    wire [18:0] rounded          = {scaled_residual[15], scaled_residual, 2'b00}
                                 + {{3{scaled_mean[15]}}, scaled_mean}
                                 + 19'd128;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        value_fits       = (rounded[18:15] == {4{rounded[18]}});

    assign value = value_fits ? rounded[15:8] : (rounded[18] ? 8'h80 : 8'h7F);

    // Output queue behind the port register
    wire       accept   = lat_valid && lat_ready;
    wire       out_free = !lat_valid || accept;
    wire [8:0] queue_head;
    wire       queue_valid;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [4:0] queue_count;
    /* verilator lint_on UNUSEDSIGNAL */
    wire       queue_pop  = out_free && queue_valid;
    wire       queue_push = value_valid && (queue_valid || !out_free);
    reg        lat_last;

    edec_fifo #(
        .WIDTH (9),
        .DEPTH (16),
        .ABITS (4)
    ) u_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (queue_push),
        .push_data ({value_last, value}),
        .pop       (queue_pop),
        .head      (queue_head),
        .not_empty (queue_valid),
        .count     (queue_count)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            lat_valid     <= 1'b0;
            lat_data      <= 8'd0;
            lat_last      <= 1'b0;
            last_accepted <= 1'b0;
        end else begin
            last_accepted <= accept && lat_last;
            if (out_free) begin
                lat_valid <= queue_valid || value_valid;
                if (queue_valid) begin
                    lat_data <= queue_head[7:0];
                    lat_last <= queue_head[8];
                end else if (value_valid) begin
                    lat_data <= value;
                    lat_last <= value_last;
                end
            end
        end
    end

    // Issue only with a free place in the queue or the port register
    reg [4:0] credit;

    assign out_room = (credit != 5'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            credit <= 5'd16;
        end else if (fire && !accept) begin
            credit <= credit - 5'd1;
        end else if (accept && !fire) begin
            credit <= credit + 5'd1;
        end
    end

endmodule
