// Memory BIST control

module edec_bist_ctrl (
    input  wire        clk,
    input  wire        reset,
    input  wire        start_request,
    input  wire        switched_on,
    input  wire [7:0]  finished,
    input  wire [39:0] fail_bits,
    output reg  [7:0]  bist_start,
    output reg         running,
    output reg         done,
    output reg  [7:0]  ran,
    output reg  [39:0] fail,
    output wire [7:0]  busy
);

    reg  [7:0] finished_seen;
    wire [7:0] on_now;
    wire       all_finished;

    assign on_now       = {{4{switched_on}}, 4'hF};
    assign all_finished = &(finished_seen | finished | ~ran);

    // start every partition that is on, collect the fail bits at its finish
    always @(posedge clk) begin
        if (reset) begin
            bist_start    <= 8'h00;
            running       <= 1'b0;
            done          <= 1'b0;
            ran           <= 8'h00;
            finished_seen <= 8'h00;
            fail          <= 40'd0;
        end else if (start_request) begin
            bist_start    <= on_now;
            running       <= 1'b1;
            done          <= 1'b0;
            ran           <= on_now;
            finished_seen <= 8'h00;
            fail          <= 40'd0;
        end else begin
            bist_start <= 8'h00;
            if (running) begin
                finished_seen <= finished_seen | (finished & ran);
                if (all_finished) begin
                    running <= 1'b0;
                    done    <= 1'b1;
                end
            end
            if (running && finished[0] && ran[0]) begin
                fail[4:0] <= fail_bits[4:0];
            end
            if (running && finished[1] && ran[1]) begin
                fail[9:5] <= fail_bits[9:5];
            end
            if (running && finished[2] && ran[2]) begin
                fail[14:10] <= fail_bits[14:10];
            end
            if (running && finished[3] && ran[3]) begin
                fail[19:15] <= fail_bits[19:15];
            end
            if (running && finished[4] && ran[4]) begin
                fail[24:20] <= fail_bits[24:20];
            end
            if (running && finished[5] && ran[5]) begin
                fail[29:25] <= fail_bits[29:25];
            end
            if (running && finished[6] && ran[6]) begin
                fail[34:30] <= fail_bits[34:30];
            end
            if (running && finished[7] && ran[7]) begin
                fail[39:35] <= fail_bits[39:35];
            end
        end
    end

    // a partition counts as running BIST until the whole march is over
    assign busy = ran & {8{running}};

endmodule
