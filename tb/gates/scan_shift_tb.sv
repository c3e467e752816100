// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 37;
  localparam int MAX_LENGTH = 2048;
  localparam int EXTRA_BITS = 256;
  localparam int SHIFT_CYCLES = MAX_LENGTH + EXTRA_BITS;
  localparam real PERIOD = 10.0;
  localparam int DEAD_CYCLES = 10;

  // Run options
  int unsigned seed = 1;
  int scan_flops = -1;
  int dead_periods = DEAD_CYCLES + 1;
  int failures = 0;
  int switch_drops = 0;

  // Clocks and static inputs
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic prst_n = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Functional ports
  wire  [7:0]  prm_ready;
  wire  [7:0]  bs_ready;
  wire  [7:0]  lat_valid;
  wire  [63:0] lat_data;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         sw_en;

  edec_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .prst_n      (prst_n),
    .prm_valid   (8'h00),
    .prm_data    (112'd0),
    .prm_ready   (prm_ready),
    .bs_valid    (8'h00),
    .bs_data     (256'd0),
    .bs_ready    (bs_ready),
    .lat_valid   (lat_valid),
    .lat_data    (lat_data),
    .lat_ready   (8'hff),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .sw_en       (sw_en),
    .sw_ack      (1'b0),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Dead time after a scan_en change
  // The flow times paths from scan_en as ten-cycle multicycle paths, which
  // holds only while no clock edge follows a scan_en change within ten
  // core periods.
  realtime scan_en_changed = -1.0e9;

  always @(posedge scan_en or negedge scan_en) begin
    scan_en_changed = $realtime;
  end

  always @(posedge clk) begin
    dead_time_clk: assert ($realtime - scan_en_changed >= DEAD_CYCLES * PERIOD)
    else begin
      $display("scan_shift: FAIL clk edge %0.1f ns after a scan_en change", $realtime - scan_en_changed);
      failures++;
    end
  end

  always @(posedge pclk) begin
    dead_time_pclk: assert ($realtime - scan_en_changed >= DEAD_CYCLES * PERIOD)
    else begin
      $display("scan_shift: FAIL pclk edge %0.1f ns after a scan_en change", $realtime - scan_en_changed);
      failures++;
    end
  end

  // Shift records
  logic sent [CHAINS][SHIFT_CYCLES];
  logic received [CHAINS][SHIFT_CYCLES];

  // Apply scan_in, sample scan_out, then pulse both clocks
  // pclk rises 1 ns after clk to keep the two domains apart in time.
  task automatic cycle(input logic [CHAINS-1:0] data, input bit pulse, output logic [CHAINS-1:0] sampled);
    scan_in = data;
    #(PERIOD * 0.4);
    sampled = scan_out;
    #(PERIOD * 0.1);
    if (pulse) begin
      clk = 1'b1;
    end
    #(PERIOD * 0.1);
    if (pulse) begin
      pclk = 1'b1;
    end
    #(PERIOD * 0.4);
    clk = 1'b0;
    pclk = 1'b0;
  endtask

  task automatic idle(input int periods);
    logic [CHAINS-1:0] ignored;
    repeat (periods) begin
      cycle(scan_in, 1'b0, ignored);
    end
  endtask

  // Draw pattern bits from a xorshift generator, the same in every simulator
  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic logic [CHAINS-1:0] random_bits();
    logic [63:0] bits;
    bits[31:0] = next_random();
    bits[63:32] = next_random();
    return bits[CHAINS-1:0];
  endfunction

  task automatic set_scan_en(input logic value);
    idle(1);
    scan_en = value;
    idle(dead_periods);
  endtask

  // Find the delay at which a chain repeats its input
  task automatic chain_length(input int chain, output int length, output bit inverted);
    bit match;
    length = -1;
    inverted = 1'b0;
    for (int delay = 1; delay <= MAX_LENGTH && length < 0; delay++) begin
      bit polarity;
      polarity = sent[chain][0] !== received[chain][delay];
      match = 1'b1;
      for (int t = delay; t < SHIFT_CYCLES && match; t++) begin
        if (received[chain][t] !== (sent[chain][t - delay] ^ polarity)) begin
          match = 1'b0;
        end
      end
      if (match) begin
        length = delay;
        inverted = polarity;
      end
    end
  endtask

  initial begin
    logic [CHAINS-1:0] data;
    logic [CHAINS-1:0] sampled;
    int total;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("scan_flops=%d", scan_flops));
    void'($value$plusargs("dead_periods=%d", dead_periods));
    random_state = seed * 32'd2654435761 + 32'd1;
    $display("scan_shift: seed %0d, %0d chains, shift at %0.0f MHz, %0d idle periods after each scan_en change",
             seed, CHAINS, 1000.0 / PERIOD, dead_periods);

    // Enter shift with the clocks stopped
    idle(2);
    set_scan_en(1'b1);

    // Fill every flop with random bits, power-state register included
    $display("scan_shift: filling the chains with %0d random bits", MAX_LENGTH);
    repeat (MAX_LENGTH) begin
      cycle(random_bits(), 1'b1, sampled);
    end

    // Capture once from the random state
    set_scan_en(1'b0);
    $display("scan_shift: capture cycle");
    cycle(scan_in, 1'b1, sampled);
    set_scan_en(1'b1);

    // Shift a random pattern and record both ends
    $display("scan_shift: shifting %0d random bits through every chain", SHIFT_CYCLES);
    for (int t = 0; t < SHIFT_CYCLES; t++) begin
      data = random_bits();
      cycle(data, 1'b1, sampled);
      if (sw_en !== 1'b1) begin
        switch_drops++;
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][t] = data[chain];
        received[chain][t] = sampled[chain];
      end
    end
    set_scan_en(1'b0);

    // Keep the switch on while shifting
    if (switch_drops != 0) begin
      $display("scan_shift: FAIL sw_en not high in %0d shift cycles", switch_drops);
      failures++;
    end else begin
      $display("scan_shift: sw_en high in every shift cycle");
    end

    // Compare every chain with its own input
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit inverted;
      int length;
      int unknown;
      unknown = 0;
      for (int t = 0; t < SHIFT_CYCLES; t++) begin
        if ($isunknown(received[chain][t])) begin
          unknown++;
        end
      end
      chain_length(chain, length, inverted);
      if (length < 0) begin
        $display("scan_shift: chain %2d FAIL pattern not found at scan_out (%0d unknown bits)", chain, unknown);
        failures++;
      end else if (inverted != length[0]) begin
        $display("scan_shift: chain %2d FAIL length %0d but output %s", chain, length,
                 inverted ? "inverted" : "not inverted");
        failures++;
      end else begin
        $display("scan_shift: chain %2d length %4d %s", chain, length, inverted ? "inverted" : "");
        total += length;
      end
    end

    // Hold the sum of the lengths to the number of scan flops
    if (scan_flops >= 0 && failures == 0) begin
      if (total != scan_flops) begin
        $display("scan_shift: FAIL chains hold %0d flops, netlists have %0d scan flops", total, scan_flops);
        failures++;
      end else begin
        $display("scan_shift: chains hold all %0d scan flops", total);
      end
    end

    if (failures != 0) begin
      $fatal(1, "scan_shift: FAIL (%0d errors)", failures);
    end
    $display("scan_shift: PASS");
    $finish;
  end

endmodule
