// APB3 slave and its half of the crossing

module edec_apb_slave (
    input  wire        pclk,
    input  wire        apb_reset,
    input  wire        core_reset,
    // APB
    input  wire        psel,
    input  wire        penable,
    input  wire        pwrite,
    input  wire [9:0]  paddr,
    input  wire [31:0] pwdata,
    output reg         pready,
    output reg  [31:0] prdata,
    output reg         pslverr,
    // crossing to the core
    output reg         req,
    output reg  [9:0]  req_addr,
    output reg  [31:0] req_wdata,
    output reg         req_write,
    input  wire        ack,
    input  wire [31:0] ack_rdata,
    input  wire        ack_error
);

    localparam [1:0] IDLE       = 2'd0;
    localparam [1:0] RESET_WAIT = 2'd1;
    localparam [1:0] WAIT       = 2'd2;

    reg  [1:0] state;
    reg  [1:0] reset_count;
    wire       ack_sync;
    wire       starting;
    wire       launching;

    edec_sync2 u_sync_ack (
        .clk (pclk),
        .d   (ack),
        .q   (ack_sync)
    );

    // An access starts in its setup or first access cycle. It waits while
    // the acknowledge of the access before is still falling. It ends only
    // in its access phase, so that pready is never high with penable low.
    assign starting  = psel & ~pready & (state == IDLE);
    assign launching = (starting | (state == RESET_WAIT)) & ~core_reset & ~ack_sync;

    // An access that finds the core in reset waits two cycles before it
    // ends with an error, so that one started just as rst_n rises, while
    // the synchronized copy here is still low, goes through.
    always @(posedge pclk) begin
        if (apb_reset) begin
            state       <= IDLE;
            reset_count <= 2'd0;
            req         <= 1'b0;
            pready      <= 1'b0;
            pslverr     <= 1'b0;
            prdata      <= 32'd0;
        end else begin
            pready <= 1'b0;
            case (state)
                IDLE: begin
                    reset_count <= 2'd0;
                    if (launching) begin
                        state <= WAIT;
                        req   <= 1'b1;
                    end else if (starting && core_reset) begin
                        state <= RESET_WAIT;
                    end
                end
                RESET_WAIT: begin
                    reset_count <= reset_count + 2'd1;
                    if (launching) begin
                        state <= WAIT;
                        req   <= 1'b1;
                    end else if (reset_count == 2'd2 && penable) begin
                        state   <= IDLE;
                        pready  <= 1'b1;
                        pslverr <= 1'b1;
                        prdata  <= 32'd0;
                    end
                end
                default: begin
                    if (core_reset && penable) begin
                        state   <= IDLE;
                        req     <= 1'b0;
                        pready  <= 1'b1;
                        pslverr <= 1'b1;
                        prdata  <= 32'd0;
                    end else if (ack_sync && penable) begin
                        state   <= IDLE;
                        req     <= 1'b0;
                        pready  <= 1'b1;
                        pslverr <= ack_error;
                        prdata  <= ack_rdata;
                    end
                end
            endcase
        end
    end

    // hold the access while the request is up
    always @(posedge pclk) begin
        if (launching) begin
            req_addr  <= paddr;
            req_wdata <= pwdata;
            req_write <= pwrite;
        end
    end

endmodule
