// Isolation testbench on the gate-level netlists
`timescale 1ns/1ps

module iso_tb;
  import edec_tb_pkg::*;

  localparam int LANES = 4;
  localparam int DEPTH = 1 << 15;
  localparam int MAX_STEPS = 8;
  localparam int CHECK_EVERY = 100;
  localparam int REPORT_EVERY = 2000;
  localparam int UNKNOWN_LISTED = 10;

  // Run options
  string case_root = "tests/cases";
  string case_name = "iso_long";
  int    limit_cycles = 200000;
  real   period_ns = 1.0;
  real   pclk_period_ns = 10.03;
  bit    x_checks = 1'b1;
  bit    failed = 1'b0;

  // Clocks, resets and the supply of partitions 4 to 7
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic prst_n = 1'b0;
  logic unpowered = 1'b0;
  int   cycle = 0;
  bit   armed = 1'b0;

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

  // Off-die switch, never asked to turn on in this run
  edec_tb_switch u_switch (
    .clk         (clk),
    .sw_en       (sw_en),
    .rise_cycles (20),
    .fall_cycles (20),
    .stuck       (1'b0),
    .sw_ack      (sw_ack)
  );

  // ---------------------------------------------------------------------------
  // Case data

  int           step_count = 0;
  logic [63:0]  class_mask = '0;
  int           prm_count [LANES];
  int           bs_count [LANES];
  int           lat_count [LANES];
  logic [64:0]  meta_mem [27];
  logic [256:0] cdf_mem [64];
  logic [32:0]  step_mem [MAX_STEPS * 17];
  logic [32:0]  weight_mem [MAX_STEPS * 8 * 82];
  logic [32:0]  load_buf [DEPTH];
  logic [13:0]  prm_mem [LANES * DEPTH];
  logic [31:0]  bs_mem [LANES * DEPTH];
  logic [7:0]   lat_mem [LANES * DEPTH];
  logic [31:0]  desc_of [MAX_STEPS * 8];
  int           seg_count_of [MAX_STEPS];
  logic [7:0]   seg_mask_of [MAX_STEPS * 8];
  logic [7:0]   used_of [MAX_STEPS];
  int           step_hi [LANES * MAX_STEPS];

  // Lane progress
  int prm_idx [LANES];
  int bs_idx [LANES];
  int lat_idx [LANES];
  int latents_checked = 0;
  bit streaming = 1'b0;

  // Unknowns found in the flops
  int    flop_total = 0;
  int    flop_unknowns = 0;
  int    flop_checks = 0;

  task automatic fail(input string why);
    if (!failed) begin
      failed = 1'b1;
      $display("[%0t] ISO FAIL: %s", $time, why);
      $finish;
    end
  endtask

  // Say nothing once failed, because the process may run on to its next wait after $finish
  task automatic say(input string text);
    if (!failed) $display("[%0t] iso: %s", $time, text);
    $fflush();
  endtask

  task automatic flop_unknown(input string name);
    if (flop_unknowns < UNKNOWN_LISTED) $display("[%0t] iso: unknown flop %s", $time, name);
    flop_unknowns++;
  endtask

`ifdef GATES
  `include "iso_flops.vh"
`else
  task state_randomize;
  endtask
  task flops_check;
  endtask
  task flops_count;
  endtask
`endif

  // ---------------------------------------------------------------------------
  // Case reader

  task automatic read_lane_file(input string path, input int words);
    if (words == 0) return;
    for (int i = 0; i < words; i++) load_buf[i] = {1'b1, 32'h0};
    $readmemh(path, load_buf, 0, words - 1);
    if (load_buf[words - 1][32]) fail($sformatf("%s is missing or has fewer than %0d words", path, words));
  endtask

  function automatic int anchors_of(input int rows, input int cols);
    int total;
    total = 0;
    for (int y = 0; y < rows; y++) total += (y % 2 == 0) ? (cols + 1) / 2 : cols / 2;
    return total;
  endfunction

  task automatic load_case();
    string dir;
    dir = {case_root, "/", case_name};

    // Read meta, CDF rows, steps and weights
    for (int i = 0; i < 27; i++) meta_mem[i] = {1'b1, 64'h0};
    $readmemh({dir, "/meta.hex"}, meta_mem);
    if (meta_mem[26][64]) fail({dir, "/meta.hex is missing or short"});
    step_count = int'(meta_mem[0][63:0]);
    class_mask = meta_mem[26][63:0];
    if (meta_mem[1][0] !== 1'b1) fail($sformatf("case %s is not marked for func_iso", case_name));
    if (step_count < 1 || step_count > MAX_STEPS) fail($sformatf("case %s: %0d tile steps", case_name, step_count));
    for (int l = 0; l < 8; l++) begin
      if (l >= LANES) begin
        if (meta_mem[2 + 3 * l][63:0] != 0) fail($sformatf("case %s uses lane %0d", case_name, l));
      end else begin
        prm_count[l] = int'(meta_mem[2 + 3 * l][63:0]);
        bs_count[l] = int'(meta_mem[3 + 3 * l][63:0]);
        lat_count[l] = int'(meta_mem[4 + 3 * l][63:0]);
        if (prm_count[l] > DEPTH || bs_count[l] > DEPTH || lat_count[l] > DEPTH)
          fail($sformatf("case %s lane %0d is larger than the bench's %0d words", case_name, l, DEPTH));
      end
    end
    for (int k = 0; k < 64; k++) cdf_mem[k] = {1'b1, 256'h0};
    $readmemh({dir, "/cdf.hex"}, cdf_mem);
    if (cdf_mem[63][256]) fail({dir, "/cdf.hex is missing or short"});
    step_mem[step_count * 17 - 1] = {1'b1, 32'h0};
    $readmemh({dir, "/steps.hex"}, step_mem, 0, step_count * 17 - 1);
    if (step_mem[step_count * 17 - 1][32]) fail({dir, "/steps.hex is missing or short"});
    weight_mem[step_count * 8 * 82 - 1] = {1'b1, 32'h0};
    $readmemh({dir, "/weights.hex"}, weight_mem, 0, step_count * 8 * 82 - 1);
    if (weight_mem[step_count * 8 * 82 - 1][32]) fail({dir, "/weights.hex is missing or short"});

    // Read the lane streams
    for (int l = 0; l < LANES; l++) begin
      read_lane_file($sformatf("%s/prm_%0d.hex", dir, l), prm_count[l]);
      for (int i = 0; i < prm_count[l]; i++) prm_mem[l * DEPTH + i] = load_buf[i][13:0];
      read_lane_file($sformatf("%s/bs_%0d.hex", dir, l), bs_count[l]);
      for (int i = 0; i < bs_count[l]; i++) bs_mem[l * DEPTH + i] = load_buf[i][31:0];
      read_lane_file($sformatf("%s/lat_%0d.hex", dir, l), lat_count[l]);
      for (int i = 0; i < lat_count[l]; i++) lat_mem[l * DEPTH + i] = load_buf[i][7:0];
    end

    // Lay out the steps and their segments
    for (int s = 0; s < step_count; s++) begin
      logic [7:0] covered;
      used_of[s] = '0;
      covered = '0;
      for (int p = 0; p < 8; p++) begin
        desc_of[s * 8 + p] = step_mem[17 * s + p][31:0];
        if (desc_of[s * 8 + p] != 0) used_of[s][p] = 1'b1;
      end
      if ((used_of[s] & 8'hF0) != 0) fail($sformatf("case %s step %0d uses partitions 0x%02h", case_name, s, used_of[s]));
      seg_count_of[s] = int'(step_mem[17 * s + 8][31:0]);
      for (int g = 0; g < 8; g++) begin
        seg_mask_of[s * 8 + g] = (g < seg_count_of[s]) ? step_mem[17 * s + 9 + g][7:0] : 8'h00;
        covered |= seg_mask_of[s * 8 + g];
      end
      if (covered != used_of[s]) fail($sformatf("case %s step %0d: segments 0x%02h, descriptors 0x%02h", case_name, s, covered, used_of[s]));
    end
    for (int l = 0; l < LANES; l++) begin
      int total;
      total = 0;
      for (int s = 0; s < step_count; s++) begin
        logic [31:0] desc;
        desc = desc_of[s * 8 + l];
        if (desc != 0) total += 8 * int'(desc[5:0]) * int'(desc[14:8]);
        step_hi[l * MAX_STEPS + s] = total;
      end
      if (total != prm_count[l] || total != lat_count[l])
        fail($sformatf("case %s lane %0d: descriptors give %0d symbols, meta %0d words and %0d latents",
                       case_name, l, total, prm_count[l], lat_count[l]));
    end
    say($sformatf("case %s: %0d steps, %0d symbols on lane 0, %0d CDF rows", case_name, step_count, prm_count[0],
                  $countones(class_mask)));
  endtask

  // ---------------------------------------------------------------------------
  // Lane streams: lanes 0 to 3 from the case, lanes 4 to 7 offer words that must never be taken

  always @(posedge clk) begin
    if (streaming) begin
      for (int l = 0; l < 8; l++) begin
        if (l >= LANES) begin
          if (prm_ready[l] !== 1'b0 || bs_ready[l] !== 1'b0)
            fail($sformatf("lane %0d: prm_ready %b bs_ready %b while partition %0d is off", l, prm_ready[l], bs_ready[l], l));
          prm_valid[l] <= 1'b1;
          prm_data[14 * l +: 14] <= 14'h3FFF;
          bs_valid[l] <= 1'b1;
          bs_data[32 * l +: 32] <= 32'hDEAD_BEEF;
          lat_ready[l] <= 1'b1;
        end else begin
          bit pv, bv;

          // Parameter words
          pv = prm_valid[l];
          if (pv && prm_ready[l] === 1'b1) begin
            prm_idx[l]++;
            pv = 1'b0;
          end
          if (!pv && prm_idx[l] < prm_count[l]) begin
            pv = 1'b1;
            prm_data[14 * l +: 14] <= prm_mem[l * DEPTH + prm_idx[l]];
          end
          prm_valid[l] <= pv;

          // Bitstream words
          bv = bs_valid[l];
          if (bv && bs_ready[l] === 1'b1) begin
            bs_idx[l]++;
            bv = 1'b0;
          end
          if (!bv && bs_idx[l] < bs_count[l]) begin
            bv = 1'b1;
            bs_data[32 * l +: 32] <= bs_mem[l * DEPTH + bs_idx[l]];
          end
          bs_valid[l] <= bv;

          // Latents against the model
          if (lat_valid[l] === 1'b1 && lat_ready[l]) begin
            if (lat_idx[l] >= lat_count[l])
              fail($sformatf("lane %0d: latent 0x%02h beyond the %0d expected", l, lat_data[8 * l +: 8], lat_count[l]));
            else if (lat_data[8 * l +: 8] !== lat_mem[l * DEPTH + lat_idx[l]])
              fail($sformatf("lane %0d latent %0d: got 0x%02h, expected 0x%02h", l, lat_idx[l], lat_data[8 * l +: 8],
                             lat_mem[l * DEPTH + lat_idx[l]]));
            lat_idx[l]++;
            latents_checked++;
          end
          lat_ready[l] <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Always-on checks: ports every cycle, flops every CHECK_EVERY cycles

  always @(posedge clk) cycle <= cycle + 1;

  // Icarus misjudges $isunknown on wide concatenations, so reduce instead
  function automatic bit unknown(input logic [255:0] value);
    return (^value) === 1'bx;
  endfunction

  always @(negedge clk) begin
    if (armed && x_checks) begin
      if (unknown({prm_ready, bs_ready, lat_valid, lat_data, sw_en, scan_out}))
        fail($sformatf("unknown at a core port: prm_ready %b bs_ready %b lat_valid %b lat_data %h sw_en %b scan_out %b",
                       prm_ready, bs_ready, lat_valid, lat_data, sw_en, scan_out));
      if (cycle % CHECK_EVERY == 0) begin
        flop_unknowns = 0;
        flops_check();
        flop_checks++;
        if (flop_unknowns > 0) fail($sformatf("%0d of %0d flops unknown in cycle %0d", flop_unknowns, flop_total, cycle));
      end
    end
    if (armed) begin
      if (((prm_ready | bs_ready | lat_valid) & 8'hF0) !== 8'h00)
        fail($sformatf("lanes 4 to 7 not held low: prm_ready %b bs_ready %b lat_valid %b", prm_ready, bs_ready, lat_valid));
      if (sw_en !== 1'b0) fail("sw_en high in a run with partitions 4 to 7 off");
      if (scan_out[31:16] !== 16'h0) fail($sformatf("clamped scan outputs of partitions 4 to 7 read %h", scan_out[31:16]));
      if (cycle % REPORT_EVERY == 0)
        say($sformatf("cycle %0d: latents %0d %0d %0d %0d, %0d flop checks clean", cycle, lat_idx[0], lat_idx[1],
                      lat_idx[2], lat_idx[3], flop_checks));
      if (cycle > limit_cycles) fail($sformatf("watchdog: not finished after %0d cycles", limit_cycles));
    end
  end

  always @(negedge pclk) begin
    if (armed && x_checks && unknown({apb_prdata, apb_pready, apb_pslverr}))
      fail($sformatf("unknown at an APB port: prdata %h pready %b pslverr %b", apb_prdata, apb_pready, apb_pslverr));
  end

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

  task automatic load_tables(input logic [7:0] mask);
    logic [31:0] status;
    say($sformatf("load %0d CDF rows into partitions 0x%02h", $countones(class_mask), mask));
    reg_write(REG_CFG_MASK, {24'h0, mask});
    for (int k = 0; k < 64; k++) begin
      if (class_mask[k]) begin
        reg_write(REG_CFG_ADDR, {22'h0, LOC_CDF_STAGE});
        for (int n = 0; n < 8; n++) reg_write(REG_CFG_DATA, cdf_mem[k][32 * n +: 32]);
        reg_write(REG_CFG_DATA, k);
      end
    end
    reg_write(REG_CFG_ADDR, {22'h0, LOC_CDF_DONE});
    reg_write(REG_CFG_DATA, 32'h0);
    reg_read(REG_PART_STATUS, status);
    if ((status[7:0] & mask) != mask) fail($sformatf("PART_STATUS 0x%08h: tables 0x%02h not marked loaded", status, mask));
  endtask

  function automatic int weight_base(input int s, input int p);
    return (s * 8 + p) * 82;
  endfunction

  function automatic bit same_weights(input int s, input int p, input int q, input int first, input int count);
    for (int i = first; i < first + count; i++)
      if (weight_mem[weight_base(s, p) + i] != weight_mem[weight_base(s, q) + i]) return 1'b0;
    return 1'b1;
  endfunction

  // Write the gains or the context weights of one step, once per group of partitions that share them
  task automatic write_weights(input int s, input logic [7:0] members, input bit gains);
    logic [7:0] done_mask, group;
    done_mask = '0;
    for (int p = 0; p < 8; p++) begin
      if (members[p] && !done_mask[p]) begin
        group = '0;
        for (int q = p; q < 8; q++)
          if (members[q] && !done_mask[q] && same_weights(s, p, q, gains ? 80 : 0, gains ? 2 : 80)) group[q] = 1'b1;
        done_mask |= group;
        reg_write(REG_CFG_MASK, {24'h0, group});
        if (gains) begin
          reg_write(REG_CFG_ADDR, {22'h0, LOC_GAIN_LO});
          reg_write(REG_CFG_DATA, weight_mem[weight_base(s, p) + 80][31:0]);
          reg_write(REG_CFG_DATA, weight_mem[weight_base(s, p) + 81][31:0]);
        end else begin
          for (int c = 0; c < 8; c++) begin
            reg_write(REG_CFG_ADDR, {22'h0, LOC_WEIGHTS} + 32'(16 * c));
            for (int k = 0; k < 10; k++) reg_write(REG_CFG_DATA, weight_mem[weight_base(s, p) + 10 * c + k][31:0]);
          end
        end
      end
    end
  endtask

  function automatic bit step_done(input int s);
    for (int l = 0; l < LANES; l++)
      if (used_of[s][l] && lat_idx[l] < step_hi[l * MAX_STEPS + s]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_step(input int s);
    int last_progress, last_sum, sum, start;
    logic [31:0] status;

    // Every latent of the step out, with a stall limit
    last_progress = cycle;
    last_sum = -1;
    while (!step_done(s)) begin
      sum = 0;
      for (int l = 0; l < LANES; l++) sum += lat_idx[l] + prm_idx[l] + bs_idx[l];
      if (sum != last_sum) begin
        last_sum = sum;
        last_progress = cycle;
      end
      if (cycle - last_progress > 20000)
        fail($sformatf("step %0d stalled: latents %0d %0d %0d %0d", s, lat_idx[0], lat_idx[1], lat_idx[2], lat_idx[3]));
      @(posedge clk);
    end

    // Partitions leave the segment once their last latent is out
    start = cycle;
    reg_read(REG_PART_STATUS, status);
    while ((status[15:8] & used_of[s]) != 0) begin
      if (cycle - start > 20000) fail($sformatf("PART_STATUS 0x%08h: step %0d never ended", status, s));
      reg_read(REG_PART_STATUS, status);
    end
  endtask

  task automatic host_step(input int s);
    logic [7:0] used, ctx_mask;
    logic [31:0] status;
    used = used_of[s];
    say($sformatf("step %0d: partitions 0x%02h, %0d segments", s, used, seg_count_of[s]));

    // Gains and descriptors, then every segment's start
    write_weights(s, used, 1'b1);
    for (int p = 0; p < 8; p++) if (used[p]) reg_write(REG_TILE_DESC + 12'(4 * p), desc_of[s * 8 + p]);
    reg_read(REG_PWR_STATUS, status);
    if ((status & 32'h77) != 32'h40) fail($sformatf("PWR_STATUS 0x%08h at a segment start, expected OFF with isolation", status));
    for (int g = 0; g < seg_count_of[s]; g++) reg_write(REG_SEG_START, {24'h0, seg_mask_of[s * 8 + g]});

    // Context weights during the anchor pass, then CTX_READY per segment
    ctx_mask = '0;
    for (int p = 0; p < 8; p++) if (used[p] && !desc_of[s * 8 + p][18]) ctx_mask[p] = 1'b1;
    if (ctx_mask != 0) begin
      write_weights(s, ctx_mask, 1'b0);
      for (int g = 0; g < seg_count_of[s]; g++)
        if ((seg_mask_of[s * 8 + g] & ctx_mask) != 0) reg_write(REG_CTX_READY, {24'h0, seg_mask_of[s * 8 + g] & ctx_mask});
    end
    wait_step(s);
  endtask

  // ---------------------------------------------------------------------------
  // Main

  initial begin
    real reset_ns;
    logic [31:0] status;
    int start;
    $timeformat(-9, 0, " ns", 0);
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("limit=%d", limit_cycles));

    // An RTL run has no flop list and starts with unknown datapath registers
    if ($test$plusargs("no_x_checks")) x_checks = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      prm_idx[l] = 0;
      bs_idx[l] = 0;
      lat_idx[l] = 0;
    end

    // Arbitrary contents in every flop and SRAM of the always-on domain
    state_randomize();
    flops_count();
    say($sformatf("%0d flops of the top and partitions 0 to 3 watched", flop_total));
    load_case();

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(3.3);
        forever #(pclk_period_ns / 2.0) pclk = ~pclk;
      end
    join_none

    // Reset; partitions 4 to 7 go unknown once the synchronized reset has applied isolation
    reset_ns = 2.0 * ((32.0 * period_ns > 8.0 * pclk_period_ns) ? 32.0 * period_ns : 8.0 * pclk_period_ns);
    say($sformatf("reset for %0.1f ns", reset_ns));
    repeat (4) @(posedge clk);
    unpowered = 1'b1;
    repeat (2) @(posedge clk);
    armed = 1'b1;
    #(reset_ns);
    rst_n = 1'b1;
    prst_n = 1'b1;
    repeat (8) @(posedge clk);

    // Isolation on and the supply off
    reg_read(REG_PWR_STATUS, status);
    say($sformatf("PWR_STATUS 0x%02h after reset", status[7:0]));
    if (!status[6] || status[5]) fail($sformatf("PWR_STATUS 0x%08h: isolation off or sw_en high after reset", status));

    // Decode
    load_tables(8'h0F);
    start = cycle;
    streaming = 1'b1;
    for (int s = 0; s < step_count; s++) host_step(s);

    // Every word used, nothing refused, still off
    for (int l = 0; l < LANES; l++) begin
      if (lat_idx[l] != lat_count[l]) fail($sformatf("lane %0d: %0d of %0d latents", l, lat_idx[l], lat_count[l]));
      if (bs_idx[l] != bs_count[l]) fail($sformatf("lane %0d: %0d of %0d bitstream words taken", l, bs_idx[l], bs_count[l]));
    end
    reg_read(REG_ERR_STATUS, status);
    if (status != 0) fail($sformatf("ERR_STATUS 0x%08h after the case", status));
    reg_read(REG_PWR_STATUS, status);
    if ((status & 32'h77) != 32'h40) fail($sformatf("PWR_STATUS 0x%08h at the end, expected OFF with isolation", status));
    repeat (CHECK_EVERY) @(posedge clk);

    say($sformatf("%0d latents decoded exactly in %0d cycles, %0d cycles in all, %0d flop checks clean",
                  latents_checked, cycle - start, cycle, flop_checks));
    if (!failed) $display("FIGURE iso_cycles %0d", cycle);
    if (!failed) $display("ISO PASS");
    $finish;
  end

endmodule
