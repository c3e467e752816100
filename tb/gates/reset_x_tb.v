// Four-state reset testbench
`timescale 1ns/1ps

module reset_x_tb;

    parameter CLK_PERIOD = 1.0;
    parameter PCLK_PERIOD = 10.0;
    parameter CORE_RESET_CLK = 32;
    parameter CORE_RESET_PCLK = 8;
    parameter APB_RESET_PCLK = 8;
    parameter APB_RESET_CLK = 32;
    parameter CORE_QUIET_CLK = 4;
    parameter APB_QUIET_PCLK = 4;
    parameter SETTLE_PCLK = 8;
    parameter CHECK_CLK = 1200;

    // Clocks and resets
    reg clk;
    reg pclk;
    reg rst_n;
    reg prst_n;
    integer clk_edges;
    integer pclk_edges;
    integer unknown_cycles;
    integer reset_errors;

    // Control outputs
    wire [7:0] prm_ready;
    wire [7:0] bs_ready;
    wire [7:0] lat_valid;
    wire apb_pready;
    wire apb_pslverr;
    wire sw_en;

    // Outputs left unchecked
    // lat_data and apb_prdata are qualified by lat_valid and apb_pready, and
    // scan_out shows the last flop of a chain, which need not be reset.
    wire [63:0] lat_data;
    wire [31:0] apb_prdata;
    wire [36:0] scan_out;

    edec_top dut (
        .clk(clk),
        .rst_n(rst_n),
        .pclk(pclk),
        .prst_n(prst_n),
        .prm_valid(8'h00),
        .prm_data(112'd0),
        .prm_ready(prm_ready),
        .bs_valid(8'h00),
        .bs_data(256'd0),
        .bs_ready(bs_ready),
        .lat_valid(lat_valid),
        .lat_data(lat_data),
        .lat_ready(8'hff),
        .apb_psel(1'b0),
        .apb_penable(1'b0),
        .apb_pwrite(1'b0),
        .apb_paddr(12'd0),
        .apb_pwdata(32'd0),
        .apb_prdata(apb_prdata),
        .apb_pready(apb_pready),
        .apb_pslverr(apb_pslverr),
        .sw_en(sw_en),
        .sw_ack(1'b0),
        .scan_en(1'b0),
        .test_mode(1'b0),
        .scan_in(37'd0),
        .scan_out(scan_out)
    );

    // Run both clocks from time zero
    // pclk is offset by a fraction of a clk period because the two clocks
    // are asynchronous.
    initial begin
        clk = 1'b0;
        forever begin
            #(CLK_PERIOD / 2.0);
            clk = ~clk;
        end
    end

    initial begin
        pclk = 1'b0;
        #(CLK_PERIOD * 0.3);
        forever begin
            #(PCLK_PERIOD / 2.0);
            pclk = ~pclk;
        end
    end

    always @(posedge clk) begin
        clk_edges = clk_edges + 1;
    end

    always @(posedge pclk) begin
        pclk_edges = pclk_edges + 1;
    end

    // Hold the lanes and the APB slave quiet while in reset
    // Both resets pass a two-flop synchronizer before a registered output
    // clears, so each output is checked from the fourth edge of its clock.
    always @(negedge clk) begin
        if (!rst_n && clk_edges >= CORE_QUIET_CLK && {prm_ready, bs_ready, lat_valid} !== 24'd0) begin
            if (reset_errors == 0) begin
                show("core in reset");
            end
            reset_errors = reset_errors + 1;
        end
    end

    always @(negedge pclk) begin
        if (!prst_n && pclk_edges >= APB_QUIET_PCLK && apb_pready !== 1'b0) begin
            if (reset_errors == 0) begin
                show("APB in reset");
            end
            reset_errors = reset_errors + 1;
        end
    end

    // Print the control outputs
    task show;
        input [8*24-1:0] label;
        begin
            $display("reset_x: %0s at %0.1f ns: prm_ready %b bs_ready %b lat_valid %b apb_pready %b apb_pslverr %b sw_en %b",
                     label, $realtime, prm_ready, bs_ready, lat_valid, apb_pready, apb_pslverr, sw_en);
        end
    endtask

    function control_unknown;
        input dummy;
        begin
            control_unknown = ^{prm_ready, bs_ready, lat_valid, apb_pready, apb_pslverr, sw_en} === 1'bx;
        end
    endfunction

    initial begin
        clk_edges = 0;
        pclk_edges = 0;
        unknown_cycles = 0;
        reset_errors = 0;
        rst_n = 1'b0;
        prst_n = 1'b0;
        $display("reset_x: flops and SRAM outputs start unknown, both resets low with the clocks running");
        show("start");

        // Release each reset once both of its minimum counts are reached
        fork
            begin
                wait (clk_edges >= CORE_RESET_CLK && pclk_edges >= CORE_RESET_PCLK);
                @(negedge clk);
                rst_n = 1'b1;
                $display("reset_x: rst_n released after %0d clk and %0d pclk cycles", clk_edges, pclk_edges);
            end
            begin
                wait (clk_edges >= APB_RESET_CLK && pclk_edges >= APB_RESET_PCLK);
                @(negedge pclk);
                prst_n = 1'b1;
                $display("reset_x: prst_n released after %0d clk and %0d pclk cycles", clk_edges, pclk_edges);
            end
        join
        show("release");

        // Let the synchronizers pass the release
        repeat (SETTLE_PCLK) @(posedge pclk);
        show("settled");

        // Check every clk cycle for a while
        repeat (CHECK_CLK) begin
            @(negedge clk);
            if (control_unknown(1'b0)) begin
                if (unknown_cycles == 0) begin
                    show("first unknown");
                end
                unknown_cycles = unknown_cycles + 1;
            end
        end
        show("end");

        if (reset_errors != 0) begin
            $display("reset_x: FAIL lanes or APB slave not quiet in %0d reset cycles", reset_errors);
        end
        if (unknown_cycles != 0) begin
            $display("reset_x: FAIL control outputs unknown in %0d of %0d cycles after reset", unknown_cycles, CHECK_CLK);
        end
        if (reset_errors != 0 || unknown_cycles != 0) begin
            $fatal(1);
        end
        $display("reset_x: PASS no control output unknown in %0d cycles after reset", CHECK_CLK);
        $finish;
    end

endmodule
