// Memory BIST testbench on the gate-level netlists
`timescale 1ns/1ps

module mbist_tb;
  import edec_tb_pkg::*;

  localparam int RAMS = 5;
  localparam int BIST_LIMIT = 40000;

  real period_ns = 1.0;
  real pclk_period_ns = 10.03;
  bit  failed = 1'b0;

  // Clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic prst_n = 1'b0;
  int   cycle = 0;

  // DUT ports
  logic [7:0]   prm_valid = '0;
  logic [111:0] prm_data = '0;
  wire  [7:0]   prm_ready;
  logic [7:0]   bs_valid = '0;
  logic [255:0] bs_data = '0;
  wire  [7:0]   bs_ready;
  wire  [7:0]   lat_valid;
  wire  [63:0]  lat_data;
  logic [7:0]   lat_ready = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          sw_en;
  wire          sw_ack;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [36:0]  scan_in = '0;
  wire  [36:0]  scan_out;

  edec_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .prst_n      (prst_n),
    .prm_valid   (prm_valid),
    .prm_data    (prm_data),
    .prm_ready   (prm_ready),
    .bs_valid    (bs_valid),
    .bs_data     (bs_data),
    .bs_ready    (bs_ready),
    .lat_valid   (lat_valid),
    .lat_data    (lat_data),
    .lat_ready   (lat_ready),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .sw_en       (sw_en),
    .sw_ack      (sw_ack),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Off-die switch, acknowledging sw_en after 20 cycles
  edec_tb_switch u_switch (
    .clk         (clk),
    .sw_en       (sw_en),
    .rise_cycles (20),
    .fall_cycles (20),
    .stuck       (1'b0),
    .sw_ack      (sw_ack)
  );

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string why);
    if (!failed) begin
      failed = 1'b1;
      $display("[%0t] MBIST FAIL: %s", $time, why);
      $finish;
    end
  endtask

  // Say nothing once failed, because the process may run on to its next wait after $finish
  task automatic say(input string text);
    if (!failed) $display("[%0t] mbist: %s", $time, text);
    $fflush();
  endtask

  // ---------------------------------------------------------------------------
  // APB host

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit err);
    int waits;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= addr;
    apb_pwdata <= wdata;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waits = 0;
    @(posedge pclk);
    while (apb_pready !== 1'b1) begin
      waits++;
      if (waits > 2000) fail($sformatf("APB access to 0x%03h did not complete", addr));
      @(posedge pclk);
    end
    rdata = apb_prdata;
    err = (apb_pslverr !== 1'b0);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit err;
    apb_access(1'b1, addr, data, rdata, err);
    if (err) fail($sformatf("write 0x%03h <= 0x%08h refused", addr, data));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    bit err;
    apb_access(1'b0, addr, '0, data, err);
    if (err) fail($sformatf("read 0x%03h refused", addr));
  endtask

  task automatic wait_pwr(input int want, input int timeout_cycles);
    logic [31:0] status;
    int start;
    start = cycle;
    reg_read(REG_PWR_STATUS, status);
    while (int'(status[2:0]) != want) begin
      if (cycle - start > timeout_cycles)
        fail($sformatf("PWR_STATUS 0x%02h after %0d cycles, waiting for state %0d", status[7:0], cycle - start, want));
      reg_read(REG_PWR_STATUS, status);
    end
    say($sformatf("PWR_STATUS 0x%02h", status[7:0]));
  endtask

  // ---------------------------------------------------------------------------
  // BIST

  // Start the march over APB, wait for done and return the fail bits of all 40 SRAMs
  task automatic run_bist(output logic [39:0] fails);
    logic [31:0] status, fail0, fail1;
    int start;
    reg_write(REG_BIST_CTRL, 32'h1);
    start = cycle;
    reg_read(REG_BIST_STATUS, status);
    while (status[0]) begin
      if (cycle - start > BIST_LIMIT) fail($sformatf("BIST still running after %0d cycles", cycle - start));
      repeat (200) @(posedge clk);
      reg_read(REG_BIST_STATUS, status);
    end
    say($sformatf("BIST done in about %0d cycles, BIST_STATUS 0x%08h", cycle - start, status));
    if (!status[1] || status[15:8] != 8'hFF)
      fail($sformatf("BIST_STATUS 0x%08h, expected done on partitions 0xff", status));
    reg_read(REG_BIST_FAIL0, fail0);
    reg_read(REG_BIST_FAIL1, fail1);
    fails = {fail1[19:0], fail0[19:0]};
    for (int p = 0; p < 8; p++)
      say($sformatf("partition %0d: fail bits %05b (u_anchor3 to u_anchor0, u_cdf)", p, fails[RAMS * p +: RAMS]));
  endtask

  // ---------------------------------------------------------------------------
  // Main

  initial begin
    real reset_ns;
    logic [31:0] status;
    logic [39:0] fails;
    $timeformat(-9, 0, " ns", 0);

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(3.3);
        forever #(pclk_period_ns / 2.0) pclk = ~pclk;
      end
    join_none

    // Reset, then power partitions 4 to 7 up
    reset_ns = 2.0 * ((32.0 * period_ns > 8.0 * pclk_period_ns) ? 32.0 * period_ns : 8.0 * pclk_period_ns);
    say($sformatf("reset for %0.1f ns", reset_ns));
    #(reset_ns);
    rst_n = 1'b1;
    prst_n = 1'b1;
    repeat (8) @(posedge clk);
    reg_read(REG_ID, status);
    if (status != ID_VALUE) fail($sformatf("ID reads 0x%08h", status));
    wait_pwr(PWR_OFF, 4 * MIN_OFF_CYCLES);
    say("power up partitions 4 to 7");
    reg_write(REG_PWR_CTRL, 32'h1);
    wait_pwr(PWR_ON, 4000);

    // March on all 40 SRAMs
    say("BIST on all partitions");
    run_bist(fails);
    if (fails != 0) fail($sformatf("fail bits 0x%010h", fails));
    say("every fail bit clear");

    reg_read(REG_PART_STATUS, status);
    if (status[7:0] != 8'h00) fail($sformatf("PART_STATUS 0x%08h: tables still marked loaded after BIST", status));
    reg_read(REG_ERR_STATUS, status);
    if (status != 0) fail($sformatf("ERR_STATUS 0x%08h", status));
    if (!failed) $display("FIGURE mbist_cycles %0d", cycle);
    if (!failed) $display("MBIST PASS");
    $finish;
  end

endmodule
