// Pass control and parameter input

module edec_pass_ctrl (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        ctl_start,
    input  wire        ctl_pass,
    input  wire [5:0]  ctl_rows,
    input  wire [6:0]  ctl_cols,
    input  wire        ctl_west_edge,
    input  wire        ctl_east_edge,
    output reg         ctl_done,

    output reg         pass_nonanchor,
    output reg  [5:0]  rows,
    output reg  [6:0]  cols,
    output reg         west_edge,
    output reg         east_edge,

    input  wire        prm_valid,
    input  wire [13:0] prm_data,
    output reg         prm_ready,

    input  wire        feature_valid,
    input  wire        queue_room,
    input  wire        out_room,
    output wire        fire,
    output wire [13:0] fire_param,
    output wire [2:0]  fire_channel,
    output wire        fire_last,

    input  wire        latent_last_accepted,
    input  wire        write_last_done,
    input  wire        lane_pass_end
);

    // Capture the tile at the pass start
    reg active;
    reg latents_done;
    reg writes_done;
    reg lane_done;
    reg anchor_tail;

    // Count an end mark in the cycle it arrives, to shorten the pass change
    wire latents_now = latents_done || (latent_last_accepted && !anchor_tail);
    wire writes_now  = writes_done || write_last_done;
    wire lane_now    = lane_done || lane_pass_end;
    wire finish      = active && !ctl_start && latents_now && writes_now && lane_now;

    always @(posedge clk) begin
        if (!rst_n) begin
            pass_nonanchor <= 1'b0;
            rows           <= 6'd0;
            cols           <= 7'd0;
            west_edge      <= 1'b0;
            east_edge      <= 1'b0;
        end else if (ctl_start) begin
            pass_nonanchor <= ctl_pass;
            rows           <= ctl_rows;
            cols           <= ctl_cols;
            west_edge      <= ctl_west_edge;
            east_edge      <= ctl_east_edge;
        end
    end

    // Finish the anchor pass when its last word is written, and the
    // non-anchor pass when its last latent has left. The anchor pass's last
    // latents may still drain from the output queue into the next pass, so
    // its last-latent mark is skipped there.

    always @(posedge clk) begin
        if (!rst_n) begin
            active       <= 1'b0;
            latents_done <= 1'b0;
            writes_done  <= 1'b0;
            lane_done    <= 1'b0;
            anchor_tail  <= 1'b0;
            ctl_done     <= 1'b0;
        end else begin
            ctl_done <= finish;
            if (latent_last_accepted) begin
                anchor_tail <= 1'b0;
            end
            if (ctl_start) begin
                active       <= 1'b1;
                latents_done <= !ctl_pass;
                writes_done  <= ctl_pass;
                lane_done    <= 1'b0;
                if (!ctl_pass) begin
                    anchor_tail <= 1'b1;
                end
            end else begin
                if (finish) begin
                    active <= 1'b0;
                end
                if (latent_last_accepted && !anchor_tail) begin
                    latents_done <= 1'b1;
                end
                if (write_last_done) begin
                    writes_done <= 1'b1;
                end
                if (lane_pass_end) begin
                    lane_done <= 1'b1;
                end
            end
        end
    end

    // Count accepted parameter words through the pass
    reg  [2:0] accept_channel;
    reg        accepting;
    wire       accept = prm_valid && prm_ready;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [4:0] accept_row;
    wire [5:0] accept_col;
    /* verilator lint_on UNUSEDSIGNAL */
    wire       accept_pos_valid;
    wire       accept_pos_last;
    wire       accept_last = accept_pos_last && (accept_channel == 3'd7);

    edec_pos_walker u_accept_walker (
        .clk             (clk),
        .rst_n           (rst_n),
        .start           (ctl_start),
        .start_nonanchor (ctl_pass),
        .step            (accept && (accept_channel == 3'd7)),
        .rows            (rows),
        .cols            (cols),
        .row             (accept_row),
        .col             (accept_col),
        .valid           (accept_pos_valid),
        .last            (accept_pos_last)
    );

    // Input register: a head and a spare word let prm_ready come from a flop
    // and give fusion its parameter word straight from a register
    reg  [17:0] prm_head;
    reg         head_valid;
    reg  [17:0] prm_spare;
    reg         spare_valid;
    wire [17:0] prm_word  = {accept_last, accept_channel, prm_data};
    wire        head_load = !head_valid || fire;

    always @(posedge clk) begin
        if (head_load && (spare_valid || accept)) begin
            prm_head <= spare_valid ? prm_spare : prm_word;
        end
        if (accept && !(head_load && !spare_valid)) begin
            prm_spare <= prm_word;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            head_valid  <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            if (head_load) begin
                head_valid <= spare_valid || accept;
            end
            if (head_load && spare_valid) begin
                spare_valid <= accept;
            end else if (!head_load && accept) begin
                spare_valid <= 1'b1;
            end
        end
    end

    wire [1:0] count_after = {1'b0, head_valid && !fire} + {1'b0, spare_valid} + {1'b0, accept};

    always @(posedge clk) begin
        if (!rst_n) begin
            accepting      <= 1'b0;
            accept_channel <= 3'd0;
            prm_ready      <= 1'b0;
        end else if (ctl_start) begin
            accepting      <= 1'b1;
            accept_channel <= 3'd0;
            prm_ready      <= 1'b1;
        end else begin
            if (accept) begin
                accept_channel <= accept_channel + 3'd1;
            end
            if (accept && accept_last) begin
                accepting <= 1'b0;
            end
            prm_ready <= accepting && !(accept && accept_last) && accept_pos_valid && (count_after < 2'd2);
        end
    end

    // Issue a symbol when its features and a place at the output are ready
    assign fire         = head_valid && (!pass_nonanchor || feature_valid) && queue_room && out_room;
    assign fire_param   = prm_head[13:0];
    assign fire_channel = prm_head[16:14];
    assign fire_last    = prm_head[17];

endmodule
