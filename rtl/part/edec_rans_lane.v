// rANS lane

module edec_rans_lane (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         bs_valid,
    input  wire [31:0]  bs_data,
    output reg          bs_ready,

    input  wire         pass_start,

    input  wire         sym_valid,
    input  wire [2:0]   sym_channel,
    input  wire         sym_last,
    input  wire [7:0]   sym_mean,
    input  wire [255:0] sym_row,
    output wire         sym_take,

    input  wire [63:0]  gains,

    output wire         out_valid,
    output wire [7:0]   out_residual,
    output wire [7:0]   out_gain,
    output wire [15:0]  out_scaled_mean,
    output wire [2:0]   out_channel,
    output wire         out_last,

    output reg          pass_end,
    output reg          stream_error
);

    localparam [31:0] FINAL_STATE = 32'h0001_0000;

    // Unit buffer: four words, read as eight units
    reg  [31:0] unit_words [0:3];
    reg  [1:0]  unit_write_ptr;
    reg  [2:0]  unit_read_ptr;
    reg  [3:0]  unit_count;

    wire        word_accept = bs_valid && bs_ready;
    wire [2:0]  unit_ptr1   = unit_read_ptr + 3'd1;
    wire [2:0]  unit_ptr2   = unit_read_ptr + 3'd2;
    wire [31:0] unit_word0  = unit_words[unit_read_ptr[2:1]];
    wire [31:0] unit_word1  = unit_words[unit_ptr1[2:1]];
    wire [31:0] unit_word2  = unit_words[unit_ptr2[2:1]];
    wire [15:0] unit0       = unit_read_ptr[0] ? unit_word0[31:16] : unit_word0[15:0];
    wire [15:0] unit1       = unit_ptr1[0] ? unit_word1[31:16] : unit_word1[15:0];
    wire [15:0] unit2       = unit_ptr2[0] ? unit_word2[31:16] : unit_word2[15:0];

    // Loop stages
    reg  [19:0] s1_high;
    reg  [11:0] s1_offset;
    reg  [11:0] s1_freq;
    reg  [3:0]  s1_symbol;
    reg         s1_valid;
    reg         s1_last;
    reg  [1:0]  s1_substream;
    reg  [2:0]  s1_channel;
    reg  [7:0]  s1_mean;
    reg  [7:0]  s1_gain;

    reg  [31:0] s2_state;
    reg  [3:0]  s2_symbol;
    reg         s2_valid;
    reg         s2_last;
    reg  [1:0]  s2_substream;
    reg  [2:0]  s2_channel;
    reg  [15:0] s2_scaled_mean;
    reg  [7:0]  s2_gain;

    reg  [31:0] s3_state;
    reg         s3_need_unit;
    reg  [7:0]  s3_residual;
    reg  [7:0]  s3_gain;
    reg         s3_valid;
    reg         s3_last;
    reg  [1:0]  s3_substream;
    reg  [2:0]  s3_channel;
    reg  [15:0] s3_scaled_mean;

    // Substream states. Each waits here between its symbols, so that a
    // symbol enters the loop as soon as it arrives instead of waiting for a
    // fixed turn. head_state is the state of the next symbol's substream.
    reg  [31:0] sub_state [0:3];
    reg  [31:0] head_state;
    reg  [1:0]  next_substream;
    reg         init_active;
    reg  [1:0]  init_label;

    // Symbol i of a pass uses substream i mod 4, whose previous symbol left
    // stage 1 at least four cycles before, so only the initial load can hold it
    wire        head_ready = !init_active || (next_substream < init_label);

    // Count the units this cycle needs. The older symbol, in stage 4, reads first.
    wire        stage4_renorm = s3_valid && s3_need_unit;
    wire [1:0]  stage4_units  = init_active ? 2'd2 : {1'b0, stage4_renorm};
    wire        stage3_renorm = s2_valid && (s2_state[31:16] == 16'd0);
    wire [2:0]  units_needed  = {1'b0, stage4_units} + {2'b00, stage3_renorm};
    wire        advance       = (unit_count >= {1'b0, units_needed});

    // Stage 1: symbol search over the CDF row
    wire [11:0] slot = head_state[11:0];

    // Subtract every start from the slot. The borrow is the comparison, and
    // the difference is the offset of the chosen symbol.
    reg  [12:0] difference [1:15];
    reg  [11:0] span [0:15];
    reg  [15:0] at_or_below;
    reg  [15:0] select;
    reg  [11:0] offset;
    reg  [11:0] frequency;
    reg  [3:0]  symbol;
    integer     k;

    always @(*) begin
        at_or_below[0] = 1'b1;
        for (k = 1; k < 16; k = k + 1) begin
            difference[k]  = {1'b0, slot} - {1'b0, sym_row[16*k +: 12]};
            at_or_below[k] = !difference[k][12] && (sym_row[16*k+12 +: 4] == 4'd0);
        end

        span[0]  = sym_row[16 +: 12];
        span[15] = 12'd0 - sym_row[240 +: 12];
        for (k = 1; k < 15; k = k + 1) begin
            span[k] = sym_row[16*(k+1) +: 12] - sym_row[16*k +: 12];
        end

        // A valid row gives a thermometer code. Any other row decodes to an
        // undefined value but still takes exactly one turn.
        select[15] = at_or_below[15];
        for (k = 0; k < 15; k = k + 1) begin
            select[k] = at_or_below[k] & ~at_or_below[k+1];
        end

        offset    = {12{select[0]}} & slot;
        frequency = 12'd0;
        symbol    = 4'd0;
        for (k = 1; k < 16; k = k + 1) begin
            offset = offset | ({12{select[k]}} & difference[k][11:0]);
            symbol = symbol | ({4{select[k]}} & k[3:0]);
        end
        for (k = 0; k < 16; k = k + 1) begin
            frequency = frequency | ({12{select[k]}} & span[k]);
        end
    end

    // Select the channel gain
    reg  [7:0] gain;

    always @(*) begin
        gain = 8'd0;
        for (k = 0; k < 8; k = k + 1) begin
            gain = gain | ({8{sym_channel == k[2:0]}} & gains[8*k +: 8]);
        end
    end

    assign sym_take = advance && sym_valid && head_ready;

    // Stage 2: 12 by 20 multiply, and mean times gain
    wire [31:0] product     = {20'd0, s1_freq} * {12'd0, s1_high} + {20'd0, s1_offset};
    wire [15:0] mean_scaled = {{8{s1_mean[7]}}, s1_mean} * {8'd0, s1_gain};

    // Stage 3: first renormalization and escape tail
    wire [15:0] unit_stage3 = (stage4_units == 2'd0) ? unit0 : ((stage4_units == 2'd1) ? unit1 : unit2);
    wire [31:0] renorm1     = stage3_renorm ? {s2_state[15:0], unit_stage3} : s2_state;
    wire        escape      = s2_valid && (s2_symbol == 4'd15);
    wire [31:0] after_tail  = {8'd0, renorm1[31:12], renorm1[3:0]};
    wire [7:0]  residual    = escape ? renorm1[11:4] : ({4'd0, s2_symbol} - 8'd7);

    // Stage 4: second renormalization or initial state
    wire [31:0] renorm2     = stage4_renorm ? {s3_state[15:0], unit0} : s3_state;
    wire        state_write = init_active || s3_valid;
    wire [1:0]  write_label = init_active ? init_label : s3_substream;
    wire [31:0] write_state = init_active ? {unit1, unit0} : renorm2;

    // Forward the state written in this cycle to the head
    wire [1:0]  head_same  = next_substream;
    wire [1:0]  head_next  = next_substream + 2'd1;
    wire [31:0] state_same = (state_write && write_label == head_same) ? write_state : sub_state[head_same];
    wire [31:0] state_next = (state_write && write_label == head_next) ? write_state : sub_state[head_next];

    assign out_valid       = advance && s3_valid;
    assign out_residual    = s3_residual;
    assign out_gain        = s3_gain;
    assign out_scaled_mean = s3_scaled_mean;
    assign out_channel     = s3_channel;
    assign out_last        = s3_last;

    // Advance the loop datapath
    always @(posedge clk) begin
        if (advance) begin
            s1_high        <= head_state[31:12];
            s1_offset      <= offset;
            s1_freq        <= frequency;
            s1_symbol      <= symbol;
            s1_channel     <= sym_channel;
            s1_substream   <= next_substream;
            s1_mean        <= sym_mean;
            s1_gain        <= gain;

            s2_state       <= product;
            s2_symbol      <= s1_symbol;
            s2_channel     <= s1_channel;
            s2_substream   <= s1_substream;
            s2_scaled_mean <= mean_scaled;
            s2_gain        <= s1_gain;

            s3_state       <= escape ? after_tail : renorm1;
            s3_need_unit   <= escape && (renorm1[31:24] == 8'd0);
            s3_residual    <= residual;
            s3_gain        <= s2_gain;
            s3_channel     <= s2_channel;
            s3_substream   <= s2_substream;
            s3_scaled_mean <= s2_scaled_mean;

            head_state     <= sym_take ? state_next : state_same;
            if (state_write) begin
                sub_state[write_label] <= write_state;
            end
        end
    end

    // Advance the loop control
    always @(posedge clk) begin
        if (!rst_n) begin
            s1_valid       <= 1'b0;
            s1_last        <= 1'b0;
            s2_valid       <= 1'b0;
            s2_last        <= 1'b0;
            s3_valid       <= 1'b0;
            s3_last        <= 1'b0;
            next_substream <= 2'd0;
            init_active    <= 1'b0;
            init_label     <= 2'd0;
        end else if (pass_start) begin
            next_substream <= 2'd0;
            init_active    <= 1'b1;
            init_label     <= 2'd0;
        end else if (advance) begin
            s1_valid       <= sym_take;
            s1_last        <= sym_take && sym_last;
            s2_valid       <= s1_valid;
            s2_last        <= s1_last;
            s3_valid       <= s2_valid;
            s3_last        <= s2_last;
            if (sym_take) begin
                next_substream <= next_substream + 2'd1;
            end
            if (init_active) begin
                init_label <= init_label + 2'd1;
                if (init_label == 2'd3) begin
                    init_active <= 1'b0;
                end
            end
        end
    end

    // Pass end check and padding drop
    reg  [2:0] check_left;
    reg        check_fail;
    reg        drop_pending;
    reg        unit_parity;

    wire [2:0] units_used   = advance ? units_needed : 3'd0;
    wire [2:0] units_popped = units_used + {2'b00, drop_pending};
    wire       state_wrong  = (sub_state[0] != FINAL_STATE) || (sub_state[1] != FINAL_STATE) ||
                              (sub_state[2] != FINAL_STATE) || (sub_state[3] != FINAL_STATE);

    always @(posedge clk) begin
        if (!rst_n) begin
            check_left   <= 3'd0;
            check_fail   <= 1'b0;
            drop_pending <= 1'b0;
            unit_parity  <= 1'b0;
            pass_end     <= 1'b0;
            stream_error <= 1'b0;
        end else begin
            pass_end     <= 1'b0;
            stream_error <= 1'b0;
            drop_pending <= 1'b0;
            unit_parity  <= unit_parity ^ units_used[0];
            if (pass_start) begin
                unit_parity <= 1'b0;
                check_left  <= 3'd0;
            end else if (out_valid && out_last) begin
                // Drop the padding half-word when the pass used an odd count
                check_left   <= 3'd4;
                check_fail   <= 1'b0;
                drop_pending <= unit_parity ^ units_used[0];
            end else if (check_left != 3'd0 && advance) begin
                check_left <= check_left - 3'd1;
                check_fail <= check_fail | state_wrong;
                if (check_left == 3'd1) begin
                    pass_end     <= 1'b1;
                    stream_error <= check_fail | state_wrong;
                end
            end
        end
    end

    // Fill and drain the unit buffer
    wire [3:0] count_after = unit_count + (word_accept ? 4'd2 : 4'd0) - {1'b0, units_popped};

    always @(posedge clk) begin
        if (word_accept) begin
            unit_words[unit_write_ptr] <= bs_data;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            unit_write_ptr <= 2'd0;
            unit_read_ptr  <= 3'd0;
            unit_count     <= 4'd0;
            bs_ready       <= 1'b0;
        end else begin
            if (word_accept) begin
                unit_write_ptr <= unit_write_ptr + 2'd1;
            end
            unit_read_ptr <= unit_read_ptr + units_popped;
            unit_count    <= count_after;
            bs_ready      <= (count_after <= 4'd6);
        end
    end

endmodule
