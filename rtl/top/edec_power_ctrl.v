// Power-state control of partitions 4 to 7

module edec_power_ctrl (
    input  wire       clk,
    input  wire       reset,
    input  wire       sw_ack,
    input  wire       up_request,
    input  wire       down_request,
    input  wire       switched_clock_on,
    output reg  [2:0] state,
    output reg        sw_en,
    output reg        isolation,
    output wire       sw_ack_sync,
    output wire       switched_on,
    output wire       clocks_allowed,
    output reg        ports_open,
    output reg        ack_timeout
);

    localparam [2:0] OFF       = 3'd0;
    localparam [2:0] UP_WAIT   = 3'd1;
    localparam [2:0] UP_RESET  = 3'd2;
    localparam [2:0] ON        = 3'd3;
    localparam [2:0] DOWN_WAIT = 3'd4;

    reg  [2:0]  next_state;
    reg  [14:0] count;
    reg         down_seen;
    wire        count_step;

    edec_sync2 u_sync_ack (
        .clk (clk),
        .d   (sw_ack),
        .q   (sw_ack_sync)
    );

    // state transitions
    always @(*) begin
        next_state = state;
        case (state)
            OFF: begin
                if (up_request) begin
                    next_state = UP_WAIT;
                end
            end
            UP_WAIT: begin
                if (down_request) begin
                    next_state = DOWN_WAIT;
                end else if (sw_ack_sync) begin
                    next_state = UP_RESET;
                end
            end
            // A down request is judged a few cycles before it acts, so one
            // accepted in UP_WAIT can arrive after sw_ack has moved the
            // state on. It still abandons the power-up.
            UP_RESET: begin
                if (down_request) begin
                    next_state = DOWN_WAIT;
                end else if (switched_clock_on && count == 15'd15) begin
                    next_state = ON;
                end
            end
            ON: begin
                if (down_seen) begin
                    next_state = DOWN_WAIT;
                end
            end
            default: begin
                if (!sw_ack_sync && count >= 15'd1027) begin
                    next_state = OFF;
                end
            end
        endcase
    end

    // In UP_RESET the counter counts only cycles with the switched clocks
    // running, elsewhere it counts time in the state and stops at 16384.
    assign count_step = (state == UP_RESET) ? switched_clock_on : ~count[14];

    // Hold sw_en for the first cycles of a power-down, so that lanes 4 to 7
    // have closed their ports before the supply starts to fall
    wire hold_sw_en = (next_state == DOWN_WAIT) & sw_en & ((state != DOWN_WAIT) | (count < 15'd3));

    // Close the ports of lanes 4 to 7 in the cycle in which the state
    // leaves ON. A down request in ON clears ports_open first and moves the
    // state a cycle later, which lets the lanes take their copy of
    // ports_open by then.
    always @(posedge clk) begin
        if (reset) begin
            down_seen  <= 1'b0;
            ports_open <= 1'b0;
        end else begin
            down_seen  <= down_request & (state == ON);
            ports_open <= (next_state == ON) & ~down_request;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            state       <= DOWN_WAIT;
            count       <= 15'd0;
            sw_en       <= 1'b0;
            isolation   <= 1'b1;
            ack_timeout <= 1'b0;
        end else begin
            state       <= next_state;
            sw_en       <= (next_state == UP_WAIT) | (next_state == UP_RESET) | (next_state == ON) | hold_sw_en;
            isolation   <= next_state != ON;
            ack_timeout <= (state == UP_WAIT) & (next_state == UP_WAIT) & (count == 15'd16383);
            if (next_state != state) begin
                count <= 15'd0;
            end else if (count_step) begin
                count <= count + 15'd1;
            end
        end
    end

    assign switched_on    = state == ON;
    assign clocks_allowed = (state == UP_RESET) | (state == ON);

endmodule
