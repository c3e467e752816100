// Linaria-EDEC top-level testbench
`timescale 1ns/1ps

module edec_tb;
  import edec_tb_pkg::*;

  localparam int DEPTH = 1 << 15;
  localparam int MAX_STEPS = 64;

  // Pause sweep: words per pass of case small, and the first word of each pass 1 to 6
  // cycles after the earliest anchor start, or 3 to 8 after the last anchor latent
  localparam int PAUSE_WORDS = 64;
  localparam int PAUSE_PHASES = 6;
  localparam int PAUSE_ANCHOR_LEAD = 7;
  localparam int PAUSE_NONANCHOR_DELAY = 1;

  // Late initial states: bitstream words of a pass held until this many cycles after the
  // pass has started and taken its first parameter word, and the gap before each of the
  // first four words in the sparse decode
  localparam int LATE_STATE_DELAY = 40;
  localparam int LATE_STATE_GAP = 6;

  // Run options
  string test_name = "workload";
  string case_root = "tests/cases";
  int unsigned seed = 1;
  real period_ns = 1.0;
  real pclk_period_ns = 10.0;
  real pclk_hold_ns = 0.0;
  bit failed = 1'b0;

  // Clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic prst_n = 1'b0;
  int cycle = 0;
  real rst_fall_ns = 0.0;
  bit armed = 1'b0;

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
  logic         sw_ack;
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

  // Supply switch
  int   sw_rise_cycles = 20;
  int   sw_fall_cycles = 20;
  logic sw_stuck = 1'b0;
  int   sw_late_rise_cycles = 0;
  int   sw_late_hold_cycles = 0;

  edec_tb_switch u_switch (
    .clk              (clk),
    .sw_en            (sw_en),
    .rise_cycles      (sw_rise_cycles),
    .fall_cycles      (sw_fall_cycles),
    .stuck            (sw_stuck),
    .late_rise_cycles (sw_late_rise_cycles),
    .late_hold_cycles (sw_late_hold_cycles),
    .sw_ack           (sw_ack)
  );

  // ---------------------------------------------------------------------------
  // Case data

  string        case_name = "";
  int           step_count = 0;
  bit           case_iso = 1'b0;
  logic [63:0]  class_mask = '0;
  logic [7:0]   case_used = '0;
  int           prm_count [8];
  int           bs_count [8];
  int           lat_count [8];
  // Bit 64, 256 or 32 above the data marks an entry that no file line filled
  logic [64:0]  meta_mem [27];
  logic [256:0] cdf_mem [64];
  logic [32:0]  step_mem [MAX_STEPS * 17];
  logic [32:0]  weight_mem [MAX_STEPS * 8 * 82];
  logic [32:0]  load_buf [DEPTH];
  logic [13:0]  prm_mem [8][DEPTH];
  logic [31:0]  bs_mem [8][DEPTH];
  logic [7:0]   lat_mem [8][DEPTH];

  // Step layout: symbol index ranges per lane and step
  logic [31:0]  desc_of [MAX_STEPS][8];
  int           seg_count_of [MAX_STEPS];
  logic [7:0]   seg_mask_of [MAX_STEPS][8];
  logic [7:0]   used_of [MAX_STEPS];
  int           anchor_lo [8][MAX_STEPS];
  int           anchor_hi [8][MAX_STEPS];
  int           step_hi [8][MAX_STEPS];

  // ---------------------------------------------------------------------------
  // Lane streams

  int   prm_idx [8];
  int   prm_limit [8];
  int   bs_idx [8];
  int   bs_limit [8];
  int   lat_idx [8];
  bit   lat_pending [8];
  logic [7:0] lat_hold [8];
  bit   junk [8];
  bit   prm_junk_on [8];
  bit   bs_junk_on [8];
  bit   junk_allowed = 1'b0;
  int   junk_period = 0;
  int   junk_taken = 0;
  int   stall_left [8];
  int   lat_hold_at [8];
  int   prm_time [8][DEPTH];
  int   lat_time [8][DEPTH];
  int   prm_gap_pct = 0;
  int   prm_pause [8][DEPTH];
  int   pause_left [8];
  int   anchor_lead = 0;
  int   bs_gap_pct = 0;
  bit   late_states = 1'b0;
  int   late_gap = 0;
  int   lat_ready_pct = 100;
  int   lat_burst_permille = 0;
  int   flush_req = 0;
  int   flush_ack = 0;
  int   latents_checked = 0;

  // Latency
  int    latency_max = 0;
  int    latency_lane = 0;
  string latency_where = "no case measured";
  int    latency_cases = 0;
  int    latency_of [8][DEPTH];
  bit    latency_sweep = 1'b0;
  int    latency_misses = 0;
  int    pause_plan [PAUSE_WORDS];
  int    pause_decodes = 0;
  int    pause_worst [2];
  string pause_worst_where [2];
  int    resets_applied = 0;
  int    seg_start_cycle [8][MAX_STEPS];
  int    ctx_ready_cycle [8][MAX_STEPS];

  // Segment progress
  int   cur_step [8];
  bit   ctx_issued [8];
  bit   ctx_written [8];
  logic [7:0] seg_mask [8];
  bit   seg_active [8];
  bit   seg_released [8];
  bit   release_wait [8];
  int   release_at [8];
  int   nonanchor_delay [8];
  bit   early_nonanchor = 1'b0;
  bit   prm_ahead = 1'b0;
  bit   prm_before_start = 1'b0;
  bit   ctx_after_anchors = 1'b0;

  function automatic bit gap(input int pct);
    return (pct > 0) && ($urandom_range(99) < pct);
  endfunction

  task automatic lane_edge(input int l);
    bit pv, bv, lr;
    int idx;

    // Parameter words
    pv = prm_valid[l];
    if (pv && prm_ready[l]) begin
      if (prm_junk_on[l] && junk_allowed) junk_taken++;
      else if (prm_junk_on[l]) sequences::fail($sformatf("lane %0d accepted a parameter word while partition %0d is off", l, l));
      else begin
        prm_time[l][prm_idx[l]] = cycle;
        prm_idx[l]++;
        if (prm_idx[l] < DEPTH) pause_left[l] = prm_pause[l][prm_idx[l]];
      end
      pv = 1'b0;
    end
    if (pv && prm_junk_on[l] && !junk[l]) pv = 1'b0;
    if (!pv) begin
      prm_junk_on[l] = 1'b0;
      if (junk[l]) begin
        if (junk_period == 0 || cycle % junk_period == 0) begin
          pv = 1'b1;
          prm_junk_on[l] = 1'b1;
          prm_data[14 * l +: 14] <= 14'h3FFF;
        end
      end else if (prm_idx[l] < prm_limit[l] && pause_left[l] > 0) begin
        pause_left[l]--;
      end else if (prm_idx[l] < prm_limit[l] && !gap(prm_gap_pct)) begin
        pv = 1'b1;
        prm_data[14 * l +: 14] <= prm_mem[l][prm_idx[l]];
      end
    end
    prm_valid[l] <= pv;

    // Bitstream words
    bv = bs_valid[l];
    if (bv && bs_ready[l]) begin
      if (bs_junk_on[l] && junk_allowed) junk_taken++;
      else if (bs_junk_on[l]) sequences::fail($sformatf("lane %0d accepted a bitstream word while partition %0d is off", l, l));
      else bs_idx[l]++;
      bv = 1'b0;
    end
    if (bv && bs_junk_on[l] && !junk[l]) bv = 1'b0;
    if (!bv) begin
      bs_junk_on[l] = 1'b0;
      if (junk[l]) begin
        if (junk_period == 0 || cycle % junk_period == 0) begin
          bv = 1'b1;
          bs_junk_on[l] = 1'b1;
          bs_data[32 * l +: 32] <= 32'hDEAD_BEEF;
        end
      end else if (bs_idx[l] < bs_limit[l] && !gap(bs_gap_pct)) begin
        bv = 1'b1;
        bs_data[32 * l +: 32] <= bs_mem[l][bs_idx[l]];
      end
    end
    bs_valid[l] <= bv;

    // Latents, judged only once the reset has acted
    idx = lat_idx[l];
    if (armed && lat_valid[l] === 1'b1) begin
      if (!lat_pending[l]) begin
        if (idx >= lat_count[l]) begin
          sequences::fail($sformatf("lane %0d: latent 0x%02h beyond the %0d expected", l, lat_data[8 * l +: 8], lat_count[l]));
        end else if (idx >= prm_idx[l]) begin
          sequences::fail($sformatf("lane %0d: latent %0d (0x%02h) appeared before its parameter word was accepted (%0d accepted, %0d offered)",
                                    l, idx, lat_data[8 * l +: 8], prm_idx[l], prm_limit[l]));
        end else begin
          if (idx >= anchor_hi[l][cur_step[l]] && !ctx_issued[l])
            sequences::fail($sformatf("lane %0d: non-anchor latent before CTX_READY, %s", l, sequences::describe_symbol(l, idx)));
        end
      end else if (lat_data[8 * l +: 8] !== lat_hold[l]) begin
        sequences::fail($sformatf("lane %0d: lat_data changed from 0x%02h to 0x%02h while held", l, lat_hold[l], lat_data[8 * l +: 8]));
      end
      if (lat_ready[l] && idx < lat_count[l]) begin
        if (lat_data[8 * l +: 8] !== lat_mem[l][idx])
          sequences::fail($sformatf("lane %0d latent %0d: got 0x%02h, expected 0x%02h, %s", l, idx, lat_data[8 * l +: 8],
                         lat_mem[l][idx], sequences::describe_symbol(l, idx)));
        lat_time[l][idx] = cycle;
        lat_idx[l]++;
        latents_checked++;
        lat_pending[l] = 1'b0;
      end else begin
        lat_pending[l] = 1'b1;
        lat_hold[l] = lat_data[8 * l +: 8];
      end
    end else begin
      if (lat_pending[l] && rst_n && armed) sequences::fail($sformatf("lane %0d: lat_valid fell before the transfer", l));
      lat_pending[l] = 1'b0;
    end

    // Back-pressure
    if (lat_hold_at[l] >= 0 && lat_idx[l] >= lat_hold_at[l]) begin
      lr = 1'b0;
    end else if (stall_left[l] > 0) begin
      lr = 1'b0;
      stall_left[l]--;
    end else if (lat_ready_pct >= 100) begin
      lr = 1'b1;
    end else if (lat_burst_permille > 0 && $urandom_range(999) < lat_burst_permille) begin
      lr = 1'b0;
      stall_left[l] = $urandom_range(150, 20);
    end else begin
      lr = ($urandom_range(99) < lat_ready_pct);
    end
    lat_ready[l] <= lr;
  endtask

  always @(posedge clk) begin
    if (flush_ack != flush_req) begin
      prm_valid <= '0;
      bs_valid <= '0;
      for (int l = 0; l < 8; l++) begin
        prm_idx[l] = 0;
        pause_left[l] = prm_pause[l][0];
        bs_idx[l] = 0;
        lat_idx[l] = 0;
        lat_pending[l] = 1'b0;
        prm_junk_on[l] = 1'b0;
        bs_junk_on[l] = 1'b0;
        stall_left[l] = 0;
      end
      flush_ack = flush_req;
    end else begin
      for (int l = 0; l < 8; l++) lane_edge(l);
    end
  end

  // Release the non-anchor pass of a segment
  always @(posedge clk) begin
    for (int g = 0; g < 8; g++) begin
      if (seg_active[g] && !seg_released[g]) begin
        bit ready;
        ready = 1'b1;
        for (int l = 0; l < 8; l++) begin
          if (seg_mask[g][l]) begin
            if (lat_idx[l] < anchor_hi[l][cur_step[l]]) ready = 1'b0;
            if (!ctx_written[l] && !early_nonanchor) ready = 1'b0;
          end
        end
        if (ready) begin
          seg_released[g] = 1'b1;
          for (int l = 0; l < 8; l++) begin
            if (seg_mask[g][l]) begin
              release_wait[l] = 1'b1;
              release_at[l] = cycle + nonanchor_delay[l];
            end
          end
        end
      end
    end
    for (int l = 0; l < 8; l++) begin
      if (release_wait[l] && cycle >= release_at[l]) begin
        release_wait[l] = 1'b0;
        prm_limit[l] = step_hi[l][cur_step[l]];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Port monitors

  int   rst_low_run = 0;
  int   rst_high_run = 0;
  int   ack_low_run = 0;
  int   ack_high_run = 0;
  int   off_since = 0;
  bit   off_after_reset = 1'b1;
  int   off_min = -1;
  int   ack_low_cycle = 0;
  int   ack_lag_min = -1;
  logic sw_en_prev = 1'b0;
  int   sw_en_rise_cycle = 0;
  int   sw_en_fall_cycle = 0;
  real  sw_en_fall_ns = 0.0;
  real  sw_ack_rise_ns = 0.0;
  int   prst_low_run = 0;
  int   reset_lag_allowed = 4;
  int   reset_lag_max = 0;
  int   iso_lag_allowed = 0;
  int   iso_lag_max = 0;
  int   upper_open_cycle = -100;
  logic [7:0] upper_open_ports = '0;
  logic [4:0] upper_open_history = '0;
  int   upper_held_cycle [8] = '{default: -100};
  int   port_close_lead = -1;
  int   port_close_last = -1;
  int   up_cycle = 0;
  int   first_open_cycle [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;

    rst_low_run = rst_n ? 0 : rst_low_run + 1;
    rst_high_run = rst_n ? rst_high_run + 1 : 0;
    ack_low_run = sw_ack ? 0 : ack_low_run + 1;
    ack_high_run = sw_ack ? ack_high_run + 1 : 0;
    if (ack_low_run == 1) ack_low_cycle = cycle;

    if (sw_en !== 1'b1 && sw_en_prev === 1'b1) sw_en_fall_cycle = cycle;

    if (armed) begin
      // Core reset holds the streams and the switch
      if (rst_low_run > 0 && (prm_ready !== 8'h00 || bs_ready !== 8'h00 || lat_valid !== 8'h00)) begin
        if (rst_low_run > reset_lag_max) reset_lag_max = rst_low_run;
        if (rst_low_run > reset_lag_allowed)
          sequences::fail($sformatf("core in reset for %0d cycles: prm_ready %02h bs_ready %02h lat_valid %02h", rst_low_run, prm_ready, bs_ready, lat_valid));
      end
      if (rst_low_run > reset_lag_allowed && sw_en !== 1'b0) sequences::fail("core in reset: sw_en is high");

      // Count each power-up from the clk edge that first samples sw_ack high
      if (sw_en === 1'b1 && ack_high_run == 1) first_open_cycle.push_back(-1);
      up_cycle = ack_high_run - 2;

      // Lanes 4 to 7 stay quiet unless the partitions are on
      if (((prm_ready | bs_ready | lat_valid) & 8'hF0) != 8'h00) begin
        if (sw_en !== 1'b1 && cycle - sw_en_fall_cycle + 1 > iso_lag_max) iso_lag_max = cycle - sw_en_fall_cycle + 1;
        if (sw_en === 1'b1 && ack_high_run > 0 && first_open_cycle.size() > 0 && first_open_cycle[$] < 0)
          first_open_cycle[$] = up_cycle;
        if (rst_n || rst_low_run > reset_lag_allowed) begin
          if (sw_en === 1'b1 && ack_high_run > 0) begin
            // Allow no spare cycle, because the switch moves sw_ack 0.3 ns after a clk edge and the synchronizer first sees it at this monitor's edge
            if (up_cycle < UP_OPEN_CYCLE)
              sequences::fail($sformatf("lanes 4 to 7 active (prm_ready %02h bs_ready %02h lat_valid %02h) in cycle %0d after the clk edge that first sampled sw_ack high, before the state can be ON in cycle %0d",
                             prm_ready, bs_ready, lat_valid, up_cycle, UP_OPEN_CYCLE));
          end else if (sw_en === 1'b1 || cycle - sw_en_fall_cycle >= iso_lag_allowed) begin
            sequences::fail($sformatf("lanes 4 to 7 active (prm_ready %02h bs_ready %02h lat_valid %02h) while partitions 4 to 7 are not on (sw_en %0b, sw_ack high %0d cycles, %0d cycles after sw_en fell)",
                           prm_ready, bs_ready, lat_valid, sw_en, ack_high_run, cycle - sw_en_fall_cycle));
          end
        end
      end

      // Check each power-down: no latent held in lanes 4 to 7, and their ports closed in
      // the four cycles of DOWN_WAIT before sw_en falls
      upper_open_history = {upper_open_history[3:0], ((prm_ready | bs_ready | lat_valid) & 8'hF0) != 8'h00};
      if (upper_open_history[0]) begin
        upper_open_cycle = cycle;
        upper_open_ports = {prm_ready[7:4] | bs_ready[7:4] | lat_valid[7:4], 4'h0};
      end
      for (int l = 4; l < 8; l++) if (lat_valid[l] === 1'b1 && lat_ready[l] !== 1'b1) upper_held_cycle[l] = cycle;
      if (sw_en !== 1'b1 && sw_en_prev === 1'b1 && rst_low_run == 0 && !test_mode) begin
        for (int l = 4; l < 8; l++)
          if (cycle - upper_held_cycle[l] <= 5)
            sequences::fail($sformatf("power-down began while lane %0d held a latent at its port (%0d cycles before sw_en fell), latent %0d of %0d lost",
                           l, cycle - upper_held_cycle[l], lat_idx[l], lat_count[l]));
        if (cycle - upper_open_cycle <= 4)
          sequences::fail($sformatf("lanes 4 to 7 open in %0d of the 4 cycles before sw_en fell, after the state had left ON (lanes %02h open %0d cycles before, %0d spare words taken)",
                         $countones(upper_open_history[4:1]), upper_open_ports, cycle - upper_open_cycle, junk_taken));
        port_close_last = cycle - upper_open_cycle;
        if (port_close_lead < 0 || port_close_last < port_close_lead) port_close_lead = port_close_last;
      end

      // Four-phase switch handshake. This monitor sees each edge of sw_en one clk edge
      // late, so differences of cycle count the edges between the fall and the rise.
      if (sw_en === 1'b1 && sw_en_prev !== 1'b1) begin
        sw_en_rise_cycle = cycle;
        if (ack_low_run < 2) sequences::fail("sw_en rose before sw_ack had fallen");
        else if (cycle - 1 - ack_low_cycle < ACK_TO_UP_CYCLES)
          sequences::fail($sformatf("sw_en rose %0d cycles after the clk edge that first sampled sw_ack low, the earliest is %0d",
                         cycle - 1 - ack_low_cycle, ACK_TO_UP_CYCLES));
        if (cycle - off_since < MIN_OFF_CYCLES)
          sequences::fail($sformatf("sw_en rose %0d cycles after %s, it must stay low for at least %0d",
                         cycle - off_since, off_after_reset ? string'("the release of the core reset") : string'("it fell"), MIN_OFF_CYCLES));
        if (!off_after_reset && (off_min < 0 || cycle - off_since < off_min)) off_min = cycle - off_since;
        if (ack_lag_min < 0 || cycle - 1 - ack_low_cycle < ack_lag_min) ack_lag_min = cycle - 1 - ack_low_cycle;
      end
      if (sw_en !== 1'b1 && sw_en_prev === 1'b1) begin
        off_since = cycle;
        off_after_reset = 1'b0;
      end
    end
    if (rst_high_run == 1) begin
      off_since = cycle;
      off_after_reset = 1'b1;
    end
    sw_en_prev = sw_en;
  end

  // Pin times of the switch handshake
  always @(negedge sw_en) sw_en_fall_ns = $realtime;
  always @(posedge sw_ack) sw_ack_rise_ns = $realtime;

  always @(posedge pclk) begin
    prst_low_run = prst_n ? 0 : prst_low_run + 1;
    if (armed && prst_low_run >= 4 && apb_pready !== 1'b0) sequences::fail("apb_pready high while prst_n is low");
    if (armed && apb_psel && !apb_penable && apb_pready === 1'b1) sequences::fail("apb_pready high in the setup phase");
  end

  // ---------------------------------------------------------------------------
  // APB master

  bit  apb_lock = 1'b0;
  int  apb_accesses = 0;
  real apb_longest_ns = 0.0;

  // One process drives the bus; callers queue behind a lock
  bit          apb_req_write = 1'b0;
  logic [11:0] apb_req_addr = '0;
  logic [31:0] apb_req_wdata = '0;
  logic [31:0] apb_rsp_rdata = '0;
  bit          apb_rsp_err = 1'b0;
  bit          apb_rsp_cut = 1'b0;
  int          apb_req_count = 0;
  int          apb_done_count = 0;
  int          apb_setup_cycle = 0;
  int          apb_setups = 0;

  always begin
    real t_start;
    real t_end;
    int waits;
    bit rst_low_at_start;
    wait (apb_req_count != apb_done_count);
    apb_rsp_rdata = '0;
    apb_rsp_err = 1'b0;
    apb_rsp_cut = 1'b0;

    // Setup phase, not before the APB reset ends
    do @(posedge pclk); while (!prst_n);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= apb_req_write;
    apb_paddr <= apb_req_addr;
    apb_pwdata <= apb_req_write ? apb_req_wdata : $urandom;
    t_start = $realtime;
    rst_low_at_start = !rst_n;

    // Access phase, noting the clk cycle that holds the end of the setup phase
    @(posedge pclk);
    apb_setup_cycle = cycle;
    apb_setups++;
    if (!prst_n) begin
      apb_rsp_cut = 1'b1;
    end else begin
      apb_penable <= 1'b1;
      waits = 0;
      forever begin
        @(posedge pclk);
        if (!prst_n) begin
          apb_rsp_cut = 1'b1;
          break;
        end
        if (apb_pready === 1'b1) begin
          apb_rsp_rdata = apb_prdata;
          apb_rsp_err = (apb_pslverr === 1'b1);
          break;
        end
        waits++;
        if (waits > 2000) begin
          sequences::fail($sformatf("APB access to 0x%03h did not complete", apb_req_addr));
          break;
        end
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    t_end = $realtime;
    apb_accesses++;
    if (!apb_rsp_cut && t_end - t_start > apb_longest_ns) apb_longest_ns = t_end - t_start;

    // Core reset cuts every pending access
    if (!apb_rsp_cut && !apb_rsp_err) begin
      if (rst_fall_ns > t_start && t_end - rst_fall_ns > 4.0 * pclk_period_ns + 4.0 * period_ns)
        sequences::fail($sformatf("APB access to 0x%03h completed without pslverr %0.1f ns after a core reset cut it off",
                       apb_req_addr, t_end - rst_fall_ns));
      if (rst_low_at_start && t_start - rst_fall_ns >= 4.0 * period_ns && !rst_n)
        sequences::fail($sformatf("APB access to 0x%03h completed without pslverr while the core was in reset", apb_req_addr));
    end
    apb_done_count = apb_req_count;
  end

  // ---------------------------------------------------------------------------
  // Host state

  bit         case_abort = 1'b0;
  logic [9:0] cfg_addr_shadow = '0;
  real        last_release_ns = -1.0e9;
  string      table_case [8];
  bit         hold_ctx = 1'b0;
  bit         streams_fresh = 1'b0;
  int         write_setup_cycle = 0;
  bit         keep_power = 1'b0;
  int         anchor_rate = 1000;
  int         nonanchor_rate = 1000;
  int         rate_passes = 0;
  real        reset_min_ns;

  // ---------------------------------------------------------------------------
  // Host procedures, kept in a class so that Verilator does not inline them

  class sequences;

    static task automatic say(input string text);
      if (!failed) $display("[%0t] %s: %s", $time, test_name, text);
    endtask

    static task automatic fail(input string why);
      if (!failed) begin
        failed = 1'b1;
        $display("[%0t] BENCH FAIL: %s: %s", $time, test_name, why);
        $finish;
      end
    endtask

    static function automatic int anchors_of(input int rows, input int cols);
      int total;
      total = 0;
      for (int y = 0; y < rows; y++) total += (y % 2 == 0) ? (cols + 1) / 2 : cols / 2;
      return total;
    endfunction

    static task automatic read_lane_file(input string path, input int words);
      if (words == 0) return;
      for (int i = 0; i < words; i++) load_buf[i] = {1'b1, 32'h0};
      $readmemh(path, load_buf, 0, words - 1);
      if (load_buf[words - 1][32]) fail($sformatf("%s is missing or has fewer than %0d words", path, words));
    endtask

    static task automatic load_case(input string name);
      string dir;
      int total;
      dir = {case_root, "/", name};
      case_name = name;

      // Read meta, CDF rows, steps and weights
      for (int i = 0; i < 27; i++) meta_mem[i] = {1'b1, 64'h0};
      $readmemh({dir, "/meta.hex"}, meta_mem);
      if (meta_mem[26][64]) fail({dir, "/meta.hex is missing or short"});
      step_count = int'(meta_mem[0][63:0]);
      case_iso = meta_mem[1][0];
      class_mask = meta_mem[26][63:0];
      if (step_count < 1 || step_count > MAX_STEPS) fail($sformatf("case %s: %0d tile steps", name, step_count));
      for (int l = 0; l < 8; l++) begin
        prm_count[l] = int'(meta_mem[2 + 3 * l][63:0]);
        bs_count[l] = int'(meta_mem[3 + 3 * l][63:0]);
        lat_count[l] = int'(meta_mem[4 + 3 * l][63:0]);
        if (prm_count[l] > DEPTH || bs_count[l] > DEPTH || lat_count[l] > DEPTH)
          fail($sformatf("case %s lane %0d is larger than the bench's %0d words", name, l, DEPTH));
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
      for (int l = 0; l < 8; l++) begin
        read_lane_file($sformatf("%s/prm_%0d.hex", dir, l), prm_count[l]);
        for (int i = 0; i < prm_count[l]; i++) prm_mem[l][i] = load_buf[i][13:0];
        read_lane_file($sformatf("%s/bs_%0d.hex", dir, l), bs_count[l]);
        for (int i = 0; i < bs_count[l]; i++) bs_mem[l][i] = load_buf[i][31:0];
        read_lane_file($sformatf("%s/lat_%0d.hex", dir, l), lat_count[l]);
        for (int i = 0; i < lat_count[l]; i++) lat_mem[l][i] = load_buf[i][7:0];
      end

      // Lay out the passes of every lane
      case_used = '0;
      for (int l = 0; l < 8; l++) begin
        total = 0;
        for (int s = 0; s < step_count; s++) begin
          int rows, cols, anchors;
          desc_of[s][l] = step_mem[17 * s + l][31:0];
          rows = int'(desc_of[s][l][5:0]);
          cols = int'(desc_of[s][l][14:8]);
          anchors = (desc_of[s][l] == 0) ? 0 : anchors_of(rows, cols);
          anchor_lo[l][s] = total;
          anchor_hi[l][s] = total + 8 * anchors;
          total += (desc_of[s][l] == 0) ? 0 : 8 * rows * cols;
          step_hi[l][s] = total;
        end
        if (total != prm_count[l] || total != lat_count[l])
          fail($sformatf("case %s lane %0d: descriptors give %0d symbols, meta %0d parameter words and %0d latents",
                         name, l, total, prm_count[l], lat_count[l]));
      end
      for (int s = 0; s < step_count; s++) begin
        logic [7:0] covered;
        used_of[s] = '0;
        covered = '0;
        for (int l = 0; l < 8; l++) if (desc_of[s][l] != 0) used_of[s][l] = 1'b1;
        seg_count_of[s] = int'(step_mem[17 * s + 8][31:0]);
        if (seg_count_of[s] < 1 || seg_count_of[s] > 8) fail($sformatf("case %s step %0d: %0d segments", name, s, seg_count_of[s]));
        for (int g = 0; g < 8; g++) begin
          seg_mask_of[s][g] = (g < seg_count_of[s]) ? step_mem[17 * s + 9 + g][7:0] : 8'h00;
          covered |= seg_mask_of[s][g];
        end
        if (covered != used_of[s]) fail($sformatf("case %s step %0d: segments 0x%02h, descriptors 0x%02h", name, s, covered, used_of[s]));
        case_used |= used_of[s];
      end
      say($sformatf("case %s: %0d steps, partitions 0x%02h, %0d classes", name, step_count, case_used, $countones(class_mask)));
      if (case_iso) say("case is meant for func_iso");
    endtask

    // Describe symbol idx of lane l for messages
    static function automatic string describe_symbol(input int l, input int idx);
      int s, pass, j, pos, count, rows, cols;
      for (s = 0; s < step_count; s++) if (idx < step_hi[l][s]) break;
      if (s >= step_count) return "beyond the case";
      pass = (idx >= anchor_hi[l][s]) ? 1 : 0;
      j = idx - (pass ? anchor_hi[l][s] : anchor_lo[l][s]);
      pos = j / 8;
      rows = int'(desc_of[s][l][5:0]);
      cols = int'(desc_of[s][l][14:8]);
      count = 0;
      for (int y = 0; y < rows; y++)
        for (int x = 0; x < cols; x++)
          if ((y + x) % 2 == pass) begin
            if (count == pos && pass == 1)
              return $sformatf("step %0d non-anchor pass symbol %0d (row %0d, column %0d, channel %0d)", s, j, y, x, j % 8);
            if (count == pos)
              return $sformatf("step %0d anchor pass symbol %0d (row %0d, column %0d, channel %0d)", s, j, y, x, j % 8);
            count++;
          end
      return $sformatf("step %0d pass %0d symbol %0d", s, pass, j);
    endfunction

    // Restart every lane stream from the first word
    static task automatic stream_restart();
      for (int l = 0; l < 8; l++) begin
        prm_limit[l] = 0;
        bs_limit[l] = 0;
        cur_step[l] = 0;
        ctx_issued[l] = 1'b0;
        ctx_written[l] = 1'b0;
        release_wait[l] = 1'b0;
        seg_active[l] = 1'b0;
        seg_released[l] = 1'b0;
        seg_mask[l] = '0;
      end
      flush_req++;
      wait (flush_ack == flush_req);
    endtask

    // Offer the bitstreams of the loaded case, or hold them back for late initial states
    static task automatic bitstreams_on();
      for (int l = 0; l < 8; l++) bs_limit[l] = late_states ? 0 : bs_count[l];
    endtask

    static task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit err, output bit cut);
      while (apb_lock) @(posedge pclk);
      apb_lock = 1'b1;
      apb_req_write = write;
      apb_req_addr = addr;
      apb_req_wdata = wdata;
      apb_req_count++;
      wait (apb_done_count == apb_req_count);
      rdata = apb_rsp_rdata;
      err = apb_rsp_err;
      cut = apb_rsp_cut;
      apb_lock = 1'b0;
    endtask

    static task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input bit expect_err = 1'b0);
      logic [31:0] rdata;
      bit err, cut;
      apb_access(1'b1, addr, data, rdata, err, cut);
      if (cut) fail($sformatf("write 0x%03h cut by prst_n", addr));
      else if (err != expect_err)
        fail($sformatf("write 0x%03h <= 0x%08h: pslverr %0d, expected %0d", addr, data, err, expect_err));
    endtask

    static task automatic reg_read(input logic [11:0] addr, output logic [31:0] data, input bit expect_err = 1'b0);
      bit err, cut;
      apb_access(1'b0, addr, '0, data, err, cut);
      if (cut) fail($sformatf("read 0x%03h cut by prst_n", addr));
      else if (err != expect_err) fail($sformatf("read 0x%03h: pslverr %0d, expected %0d", addr, err, expect_err));
    endtask

    static task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                              input string what);
      logic [31:0] data;
      reg_read(addr, data);
      if ((data & mask) !== (expected & mask))
        fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, addr, data, expected, mask));
    endtask

    // Refused write: pslverr, and its ERR_STATUS bit
    static task automatic reg_refused(input logic [11:0] addr, input logic [31:0] data, input int err_bit, input string what);
      logic [31:0] rdata, status;
      bit err, cut;
      apb_access(1'b1, addr, data, rdata, err, cut);
      if (cut || !err) fail($sformatf("%s: write 0x%03h <= 0x%08h was not refused", what, addr, data));
      reg_read(REG_ERR_STATUS, status);
      if (status != 32'h1 << err_bit) fail($sformatf("%s: ERR_STATUS 0x%08h, expected bit %0d alone", what, status, err_bit));
      reg_write(REG_ERR_STATUS, 32'h1 << err_bit);
      reg_read(REG_ERR_STATUS, status);
      if (status != 0) fail($sformatf("%s: ERR_STATUS 0x%08h after clearing bit %0d", what, status, err_bit));
    endtask

    static function automatic bit just_released();
      return ($realtime - last_release_ns) < 10.0 * pclk_period_ns;
    endfunction

    static task automatic host_read(input logic [11:0] addr, output logic [31:0] data);
      bit err, cut;
      data = '0;
      forever begin
        if (case_abort) return;
        apb_access(1'b0, addr, '0, data, err, cut);
        if (case_abort) return;
        if (cut) continue;
        if (err) begin
          if (just_released()) continue;
          fail($sformatf("read 0x%03h refused", addr));
        end
        return;
      end
    endtask

    // After prst_n cut a write off, find out whether the core performed it
    static task automatic host_write_landed(input logic [11:0] addr, input logic [31:0] data, output bit landed);
      logic [31:0] value;
      landed = 1'b0;
      case (addr)
        REG_CFG_DATA: begin
          host_read(REG_CFG_ADDR, value);
          if (value[9:0] == cfg_addr_shadow + 10'd1) landed = 1'b1;
          else if (value[9:0] != cfg_addr_shadow)
            fail($sformatf("CFG_ADDR reads 0x%03h after a cut write at 0x%03h", value[9:0], cfg_addr_shadow));
        end
        REG_SEG_START: begin
          host_read(REG_PART_STATUS, value);
          landed = ((value[15:8] & data[7:0]) == data[7:0]);
        end
        REG_CTX_READY: begin
          host_read(REG_PART_STATUS, value);
          landed = ((value[23:16] & data[7:0]) == data[7:0]);
        end
        REG_PWR_CTRL: begin
          host_read(REG_PWR_STATUS, value);
          landed = (value[2:0] != 3'(PWR_OFF));
        end
        default: landed = 1'b0;
      endcase
    endtask

    static task automatic host_write(input logic [11:0] addr, input logic [31:0] data);
      logic [31:0] rdata;
      bit err, cut, landed, retried;
      int setup, cut_setup;
      retried = 1'b0;
      cut_setup = 0;
      forever begin
        if (case_abort) return;
        apb_access(1'b1, addr, data, rdata, err, cut);
        setup = apb_setup_cycle;
        if (case_abort) return;
        if (cut) begin
          host_write_landed(addr, data, landed);
          if (case_abort) return;
          if (landed) say($sformatf("write 0x%03h cut by the APB reset, performed", addr));
          else say($sformatf("write 0x%03h cut by the APB reset, not performed, repeated", addr));
          if (landed) break;
          retried = 1'b1;
          cut_setup = setup;
          continue;
        end
        if (err) begin
          if (just_released()) continue;
          // A repeated CTX_READY is refused once the non-anchor pass has begun
          if (retried && addr == REG_CTX_READY) begin
            setup = cut_setup;
            host_write(REG_ERR_STATUS, 32'h1 << ERR_CTX);
            break;
          end
          fail($sformatf("write 0x%03h <= 0x%08h refused", addr, data));
        end
        break;
      end
      write_setup_cycle = setup;
      if (addr == REG_CFG_ADDR) cfg_addr_shadow = data[9:0];
      if (addr == REG_CFG_DATA) cfg_addr_shadow = cfg_addr_shadow + 10'd1;
    endtask

    static task automatic read_pwr(output int state, output logic [31:0] raw);
      host_read(REG_PWR_STATUS, raw);
      state = int'(raw[2:0]);
    endtask

    static task automatic wait_pwr(input int want, input int timeout_cycles);
      int state, start;
      logic [31:0] raw;
      start = cycle;
      forever begin
        read_pwr(state, raw);
        if (case_abort) return;
        if (state == want) return;
        if (cycle - start > timeout_cycles) begin
          fail($sformatf("power state %0d after %0d cycles, waiting for %0d", state, cycle - start, want));
          return;
        end
      end
    endtask

    static task automatic power_up();
      host_write(REG_PWR_CTRL, 32'h1);
      wait_pwr(PWR_ON, sw_rise_cycles + 4 * UP_RESET_CYCLES + 2000);
      for (int p = 4; p < 8; p++) table_case[p] = "";
    endtask

    static task automatic power_down();
      host_write(REG_PWR_CTRL, 32'h2);
      wait_pwr(PWR_OFF, sw_fall_cycles + 2 * MIN_OFF_CYCLES + 2000);
    endtask

    // Write so that the setup phase ends in clk cycle setup_cycle. The next rise of pclk is
    // held back by less than a period, which puts the setup edges a quarter of a clk cycle
    // after a clk edge. The clocks have no phase relation, so any phase is allowed.
    static task automatic placed_write(input logic [11:0] addr, input logic [31:0] data, input int setup_cycle,
                                       output bit err);
      logic [31:0] rdata;
      bit cut;
      real start_ns;
      @(posedge clk);
      start_ns = $realtime + (real'(setup_cycle - cycle - 1) + 0.255) * period_ns - pclk_period_ns;
      if (start_ns < $realtime + 2.0 * pclk_period_ns + period_ns)
        fail($sformatf("write to 0x%03h cannot be placed in cycle %0d from cycle %0d", addr, setup_cycle, cycle));
      while ($realtime + 2.0 * pclk_period_ns < start_ns) @(posedge pclk);
      pclk_hold_ns = start_ns;
      apb_access(1'b1, addr, data, rdata, err, cut);
      if (cut) fail($sformatf("placed write to 0x%03h cut by prst_n", addr));
      if (apb_setup_cycle != setup_cycle)
        fail($sformatf("write to 0x%03h placed in cycle %0d ended its setup phase in cycle %0d", addr, setup_cycle, apb_setup_cycle));
    endtask

    static task automatic wait_sw_en(input logic level, input string what);
      for (int i = 0; i < 200 && sw_en !== level; i++) @(posedge clk);
      if (sw_en !== level) fail($sformatf("sw_en not %0b after %s", level, what));
      repeat (2) @(posedge clk);
    endtask

    // Repeat an up request until it is accepted, as a host does after a power-down
    static task automatic up_until_accepted(output int refused);
      logic [31:0] rdata, status;
      bit err, cut;
      refused = 0;
      forever begin
        apb_access(1'b1, REG_PWR_CTRL, 32'h1, rdata, err, cut);
        if (cut) fail("up request cut off");
        if (!err) break;
        refused++;
        if (refused > 100) fail("up request never accepted after a power-down");
      end
      if (refused > 0) begin
        reg_read(REG_ERR_STATUS, status);
        if (status != 32'h1 << ERR_PWR) fail($sformatf("ERR_STATUS 0x%08h after %0d refused up requests", status, refused));
        reg_write(REG_ERR_STATUS, 32'h1 << ERR_PWR);
      end
    endtask

    // Withdraw a power-up that waits in UP_WAIT with a silent switch, let the switch raise
    // sw_ack late if late_rise is set, poll PWR_STATUS through DOWN_WAIT, and place an up
    // request for a rise of sw_en `shift` cycles from the earliest that the documents allow.
    // Cycles below are the monitor's, one edge behind the DUT for sw_en and as the first
    // synchronizer flop for sw_ack.
    static task automatic withdraw_power_up(input int late_rise, input int late_hold, input int shift,
                                            input int up_latency, output bit accepted);
      int fall, ack_low, off_earliest, rise_earliest, setup, ack_reads;
      logic [31:0] raw, status;
      bit err;
      real late_ns;

      // Withdraw the power-up
      sw_late_rise_cycles = late_rise;
      sw_late_hold_cycles = late_hold;
      reg_write(REG_PWR_CTRL, 32'h2);
      wait_sw_en(1'b0, "a down request in UP_WAIT");
      sw_late_rise_cycles = 0;
      sw_late_hold_cycles = 0;
      fall = sw_en_fall_cycle;

      // Find the earliest end of DOWN_WAIT and the earliest rise of sw_en
      ack_low = (late_rise > 0) ? fall + late_rise + late_hold : fall;
      off_earliest = fall + DOWN_WAIT_CYCLES - 1;
      if (ack_low + ACK_TO_OFF_CYCLES > off_earliest) off_earliest = ack_low + ACK_TO_OFF_CYCLES;
      rise_earliest = fall + MIN_OFF_CYCLES;
      if (ack_low + ACK_TO_UP_CYCLES + 1 > rise_earliest) rise_earliest = ack_low + ACK_TO_UP_CYCLES + 1;
      setup = rise_earliest + shift - up_latency;

      // Poll PWR_STATUS until the placed request, DOWN_WAIT until the wait may end
      ack_reads = 0;
      while (setup - cycle > 150) begin
        reg_read(REG_PWR_STATUS, raw);
        if (raw[4]) ack_reads++;
        if (cycle <= off_earliest && (raw & 32'h67) != 32'h44)
          fail($sformatf("PWR_STATUS 0x%02h %0d cycles after sw_en fell, %s: the state must be DOWN_WAIT until %0d cycles after the fall",
                         raw[7:0], cycle - fall,
                         (late_rise > 0) ? $sformatf("with sw_ack high from %0d to %0d cycles after the fall", late_rise, late_rise + late_hold)
                                         : "with sw_ack low",
                         off_earliest + 1 - fall));
        if ((raw & 32'h67) != 32'h44 && (raw & 32'h77) != 32'h40)
          fail($sformatf("PWR_STATUS 0x%02h %0d cycles after sw_en fell, neither DOWN_WAIT nor OFF", raw[7:0], cycle - fall));
      end
      if (late_rise > 0 && ack_reads == 0) fail("PWR_STATUS never showed the late sw_ack as synchronized sw_ack");
      if (late_rise == 0 && ack_reads > 0) fail("PWR_STATUS showed a synchronized sw_ack that the switch never raised");

      // Place the up request
      placed_write(REG_PWR_CTRL, 32'h1, setup, err);
      accepted = !err;
      if (accepted) begin
        wait_sw_en(1'b1, "an accepted up request");
        if (shift < 0)
          fail($sformatf("up request accepted for a rise of sw_en %0d cycles before the earliest allowed, sw_en rose %0d cycles after it fell",
                         -shift, sw_en_rise_cycle - fall));
        reg_expect(REG_PWR_STATUS, 32'h61, 32'h77, "up request accepted after a withdrawn power-up");
      end else begin
        reg_read(REG_ERR_STATUS, status);
        if (status != 32'h1 << ERR_PWR) fail($sformatf("ERR_STATUS 0x%08h after a refused up request", status));
        reg_write(REG_ERR_STATUS, 32'h1 << ERR_PWR);
        reg_expect(REG_PWR_STATUS, 32'h40, 32'h77, "state after DOWN_WAIT");
      end

      // Confirm that the switch kept to its side of the handshake
      if (late_rise > 0) begin
        late_ns = sw_ack_rise_ns - sw_en_fall_ns;
        if (late_ns <= 0.0 || late_ns > LATE_ACK_LIMIT_NS)
          fail($sformatf("the switch raised sw_ack %0.1f ns after sw_en fell, outside its %0.0f ns", late_ns, LATE_ACK_LIMIT_NS));
        if (ack_low_cycle != ack_low)
          fail($sformatf("sw_ack first sampled low %0d cycles after sw_en fell, planned for %0d", ack_low_cycle - fall, ack_low - fall));
        say($sformatf("late sw_ack rose %0.1f ns after sw_en fell, %0d PWR_STATUS reads showed it", late_ns, ack_reads));
      end
      say($sformatf("up request for a rise %0d cycles after sw_en fell %s", rise_earliest + shift - fall,
                    accepted ? $sformatf("accepted, sw_en rose %0d cycles after the fall", sw_en_rise_cycle - fall) : "refused"));
    endtask

    static task automatic ensure_on();
      int state;
      logic [31:0] raw;
      read_pwr(state, raw);
      if (state == PWR_ON) return;
      say("power up partitions 4 to 7");
      if (state != PWR_OFF) wait_pwr(PWR_OFF, sw_fall_cycles + 2 * MIN_OFF_CYCLES + 2000);
      power_up();
    endtask

    static task automatic ensure_off();
      int state;
      logic [31:0] raw;
      read_pwr(state, raw);
      if (state == PWR_OFF) return;
      say("power down partitions 4 to 7");
      if (state == PWR_ON || state == PWR_UP_WAIT) power_down();
      else wait_pwr(PWR_OFF, sw_fall_cycles + 2 * MIN_OFF_CYCLES + 2000);
    endtask

    static task automatic load_tables(input logic [7:0] mask);
      logic [7:0] need;
      logic [31:0] status;
      need = '0;
      for (int p = 0; p < 8; p++) if (mask[p] && table_case[p] != case_name) need[p] = 1'b1;
      if (need == 0) return;
      say($sformatf("load CDF rows into partitions 0x%02h", need));
      host_write(REG_CFG_MASK, {24'h0, need});
      for (int k = 0; k < 64; k++) begin
        if (class_mask[k]) begin
          host_write(REG_CFG_ADDR, {22'h0, LOC_CDF_STAGE});
          for (int n = 0; n < 8; n++) host_write(REG_CFG_DATA, cdf_mem[k][32 * n +: 32]);
          host_write(REG_CFG_DATA, k);
        end
      end
      host_write(REG_CFG_ADDR, {22'h0, LOC_CDF_DONE});
      host_write(REG_CFG_DATA, 32'h0);
      host_read(REG_PART_STATUS, status);
      if (case_abort) return;
      if ((status[7:0] & need) != need) fail($sformatf("PART_STATUS 0x%08h: tables 0x%02h not marked loaded", status, need));
      for (int p = 0; p < 8; p++) if (need[p]) table_case[p] = case_name;
    endtask

    static function automatic int weight_base(input int s, input int p);
      return (s * 8 + p) * 82;
    endfunction

    static function automatic bit same_weights(input int s, input int p, input int q, input int first, input int count);
      for (int i = first; i < first + count; i++)
        if (weight_mem[weight_base(s, p) + i] != weight_mem[weight_base(s, q) + i]) return 1'b0;
      return 1'b1;
    endfunction

    static task automatic write_gains(input int s, input logic [7:0] members);
      logic [7:0] done_mask, group;
      done_mask = '0;
      for (int p = 0; p < 8; p++) begin
        if (members[p] && !done_mask[p]) begin
          group = '0;
          for (int q = p; q < 8; q++) if (members[q] && !done_mask[q] && same_weights(s, p, q, 80, 2)) group[q] = 1'b1;
          done_mask |= group;
          host_write(REG_CFG_MASK, {24'h0, group});
          host_write(REG_CFG_ADDR, {22'h0, LOC_GAIN_LO});
          host_write(REG_CFG_DATA, weight_mem[weight_base(s, p) + 80][31:0]);
          host_write(REG_CFG_DATA, weight_mem[weight_base(s, p) + 81][31:0]);
        end
      end
    endtask

    static task automatic write_weights(input int s, input logic [7:0] members);
      logic [7:0] done_mask, group;
      done_mask = '0;
      for (int p = 0; p < 8; p++) begin
        if (members[p] && !done_mask[p]) begin
          group = '0;
          for (int q = p; q < 8; q++) if (members[q] && !done_mask[q] && same_weights(s, p, q, 0, 80)) group[q] = 1'b1;
          done_mask |= group;
          host_write(REG_CFG_MASK, {24'h0, group});
          for (int c = 0; c < 8; c++) begin
            host_write(REG_CFG_ADDR, {22'h0, LOC_WEIGHTS} + 32'(16 * c));
            for (int k = 0; k < 10; k++) host_write(REG_CFG_DATA, weight_mem[weight_base(s, p) + 10 * c + k][31:0]);
          end
        end
      end
    endtask

    static task automatic wait_lanes(input logic [7:0] lanes, input int s, input int timeout_cycles);
      int last_progress, last_sum, sum;
      last_progress = cycle;
      last_sum = -1;
      forever begin
        bit done;
        done = 1'b1;
        sum = 0;
        for (int l = 0; l < 8; l++) begin
          sum += lat_idx[l] + prm_idx[l] + bs_idx[l];
          if (lanes[l] && lat_idx[l] < step_hi[l][s]) done = 1'b0;
        end
        if (done || case_abort || failed) return;
        if (sum != last_sum) begin
          last_sum = sum;
          last_progress = cycle;
        end
        if (cycle - last_progress > timeout_cycles) begin
          string where;
          where = "";
          for (int l = 0; l < 8; l++)
            if (lanes[l]) where = {where, $sformatf(" lane %0d %0d/%0d prm %0d/%0d bs %0d/%0d;", l, lat_idx[l], step_hi[l][s],
                                                     prm_idx[l], prm_limit[l], bs_idx[l], bs_count[l])};
          fail({$sformatf("step %0d stalled for %0d cycles:", s, timeout_cycles), where});
          return;
        end
        @(posedge clk);
      end
    endtask

    static task automatic wait_idle(input logic [7:0] mask, input int timeout_cycles);
      logic [31:0] status;
      int start;
      start = cycle;
      forever begin
        host_read(REG_PART_STATUS, status);
        if (case_abort) return;
        if ((status[15:8] & mask) == 0) return;
        if (cycle - start > timeout_cycles) begin
          fail($sformatf("partitions 0x%02h still in a segment (PART_STATUS 0x%08h)", mask, status));
          return;
        end
      end
    endtask

    static task automatic host_step(input int s);
      logic [7:0] used, need_weights, ctx_mask;
      used = used_of[s];

      // Previous step must have ended
      if (s > 0) begin
        wait_lanes(used_of[s - 1], s - 1, 20000);
        wait_idle(used_of[s - 1], 20000);
      end
      if (case_abort) return;

      // Gains and descriptors
      write_gains(s, used);
      for (int p = 0; p < 8; p++) if (used[p]) host_write(REG_TILE_DESC + 12'(4 * p), desc_of[s][p]);

      // Start every segment, then offer its anchor pass
      for (int g = 0; g < seg_count_of[s]; g++) begin
        logic [7:0] mask;
        mask = seg_mask_of[s][g];
        for (int l = 0; l < 8; l++) begin
          if (mask[l]) begin
            cur_step[l] = s;
            ctx_issued[l] = desc_of[s][l][18];
            ctx_written[l] = desc_of[s][l][18];
          end
        end
        seg_mask[g] = mask;
        seg_released[g] = 1'b0;

        // Offer the step's words before the start, or the pass's words after it
        if (prm_before_start) for (int l = 0; l < 8; l++) if (mask[l]) prm_limit[l] = step_hi[l][s];
        if (anchor_lead > 0 && !prm_before_start) begin
          int setups;
          setups = apb_setups;
          fork
            host_write(REG_SEG_START, {24'h0, mask});
            begin
              // Offer the anchor words anchor_lead cycles after the setup phase, while the write completes
              wait (apb_setups != setups || case_abort);
              while (cycle < apb_setup_cycle + anchor_lead && !case_abort) @(posedge clk);
              for (int l = 0; l < 8; l++) if (mask[l]) prm_limit[l] = prm_ahead ? step_hi[l][s] : anchor_hi[l][s];
            end
          join
        end else begin
          host_write(REG_SEG_START, {24'h0, mask});
        end
        if (case_abort) return;
        for (int l = 0; l < 8; l++) begin
          if (mask[l]) begin
            seg_start_cycle[l][s] = write_setup_cycle;
            ctx_ready_cycle[l][s] = -1;
          end
        end
        seg_active[g] = 1'b1;
        if (!prm_before_start && anchor_lead == 0)
          for (int l = 0; l < 8; l++) if (mask[l]) prm_limit[l] = prm_ahead ? step_hi[l][s] : anchor_hi[l][s];
      end

      // Context weights of every segment during the anchor pass, then CTX_READY, so
      // that the segments' non-anchor passes start together
      need_weights = '0;
      for (int l = 0; l < 8; l++) if (used[l] && !desc_of[s][l][18]) need_weights[l] = 1'b1;
      if (need_weights != 0) write_weights(s, need_weights);
      while (hold_ctx && !case_abort) @(posedge pclk);
      for (int g = 0; g < seg_count_of[s]; g++) begin
        ctx_mask = '0;
        for (int l = 0; l < 8; l++) if (seg_mask_of[s][g][l] && !desc_of[s][l][18]) ctx_mask[l] = 1'b1;
        if (ctx_mask != 0) begin
          // Hold the write until the segment's anchor latents have left
          if (ctx_after_anchors)
            for (int l = 0; l < 8; l++)
              if (seg_mask_of[s][g][l]) while (lat_idx[l] < anchor_hi[l][s] && !case_abort && !failed) @(posedge clk);
          for (int l = 0; l < 8; l++) if (ctx_mask[l]) ctx_issued[l] = 1'b1;
          host_write(REG_CTX_READY, {24'h0, ctx_mask});
          for (int l = 0; l < 8; l++) begin
            if (ctx_mask[l]) begin
              ctx_written[l] = 1'b1;
              ctx_ready_cycle[l][s] = write_setup_cycle;
            end
          end
        end
      end
    endtask

    static task automatic run_case();
      logic [31:0] status;
      int start, resets_before;
      case_abort = 1'b0;
      start = cycle;
      resets_before = resets_applied;
      if (!streams_fresh) begin
        stream_restart();
        bitstreams_on();
      end
      streams_fresh = 1'b0;
      if (case_iso && !keep_power) ensure_off();
      else if ((case_used & 8'hF0) != 0) ensure_on();
      load_tables(case_used);
      for (int s = 0; s < step_count; s++) begin
        if (case_abort) return;
        say($sformatf("%s step %0d: partitions 0x%02h, %0d segments", case_name, s, used_of[s], seg_count_of[s]));
        host_step(s);
      end
      wait_lanes(case_used, step_count - 1, 20000);
      wait_idle(case_used, 20000);
      if (case_abort) return;

      // Every word used, no stream error, nothing refused
      for (int l = 0; l < 8; l++) begin
        if (lat_idx[l] != lat_count[l]) fail($sformatf("lane %0d: %0d of %0d latents", l, lat_idx[l], lat_count[l]));
        if (bs_idx[l] != bs_count[l]) fail($sformatf("lane %0d: %0d of %0d bitstream words taken", l, bs_idx[l], bs_count[l]));
      end
      host_read(REG_ERR_STATUS, status);
      if (status != 0) fail($sformatf("ERR_STATUS 0x%08h after case %s", status, case_name));
      say($sformatf("%s decoded exactly in %0d cycles", case_name, cycle - start));
      if (resets_applied == resets_before) measure_latency();
    endtask

    // Count each symbol from its transfer, or from the start of its pass plus one
    // cycle for each word of the pass before it if that is later, both end cycles
    // included. Each start is the earliest that the ports allow.
    static task automatic measure_latency();
      int worst, worst_lane, worst_index, waited;
      if (lat_ready_pct < 100 || prm_gap_pct > 0 || bs_gap_pct > 0 || late_states) return;
      waited = 0;
      worst = 0;
      worst_lane = 0;
      worst_index = 0;
      for (int s = 0; s < step_count; s++) begin
        for (int g = 0; g < seg_count_of[s]; g++) begin
          logic [7:0] mask;
          int nonanchor_start;
          mask = seg_mask_of[s][g];
          nonanchor_start = 0;
          for (int l = 0; l < 8; l++) begin
            if (mask[l]) begin
              if (lat_time[l][anchor_hi[l][s] - 1] + NONANCHOR_START_CYCLES > nonanchor_start)
                nonanchor_start = lat_time[l][anchor_hi[l][s] - 1] + NONANCHOR_START_CYCLES;
              if (ctx_ready_cycle[l][s] >= 0 && ctx_ready_cycle[l][s] + CTX_READY_CYCLES > nonanchor_start)
                nonanchor_start = ctx_ready_cycle[l][s] + CTX_READY_CYCLES;
            end
          end
          for (int l = 0; l < 8; l++) begin
            if (mask[l]) begin
              for (int i = anchor_lo[l][s]; i < step_hi[l][s]; i++) begin
                bit nonanchor;
                int from, latency;
                nonanchor = (i >= anchor_hi[l][s]);
                from = nonanchor ? nonanchor_start + i - anchor_hi[l][s] : seg_start_cycle[l][s] + SEG_START_CYCLES + i - anchor_lo[l][s];
                if (prm_time[l][i] >= from) from = prm_time[l][i];
                latency = lat_time[l][i] - from + 1;
                latency_of[l][i] = latency;

                // Fail a word that waited but left too soon, since its pass then began before the stated start
                if (prm_time[l][i] < from) begin
                  waited++;
                  if (latency < (nonanchor ? WAITED_NONANCHOR_CYCLES : WAITED_ANCHOR_CYCLES))
                    fail($sformatf("lane %0d, case %s, %s: %0d cycles from the start of its pass, fewer than the %0d of a word that waited",
                                   l, case_name, describe_symbol(l, i), latency, nonanchor ? WAITED_NONANCHOR_CYCLES : WAITED_ANCHOR_CYCLES));
                end

                if (latency > worst) begin
                  worst = latency;
                  worst_lane = l;
                  worst_index = i;
                end
              end
            end
          end
        end
      end
      latency_cases++;
      if (!latency_sweep)
        say($sformatf("%s: largest latency %0d cycles, lane %0d, %s, %0d words counted from the start of their pass", case_name, worst,
                      worst_lane, describe_symbol(worst_lane, worst_index), waited));
      if (worst > latency_max) begin
        latency_max = worst;
        latency_lane = worst_lane;
        latency_where = $sformatf("case %s, %s", case_name, describe_symbol(worst_lane, worst_index));
      end

      // A sweep reports each decode itself and fails at its end
      if (worst > LATENCY_BOUND && latency_sweep)
        latency_misses++;
      else if (worst > LATENCY_BOUND)
        fail($sformatf("latency %0d cycles, over %0d, at lane %0d, case %s, %s", worst, LATENCY_BOUND, worst_lane, case_name,
                       describe_symbol(worst_lane, worst_index)));
    endtask

    static task automatic measure_rates();
      anchor_rate = 1000;
      nonanchor_rate = 1000;
      rate_passes = 0;
      for (int l = 0; l < 8; l++) begin
        for (int s = 0; s < step_count; s++) begin
          for (int pass = 0; pass < 2; pass++) begin
            int lo, hi, first, last, rate;
            lo = pass ? anchor_hi[l][s] : anchor_lo[l][s];
            hi = pass ? step_hi[l][s] : anchor_hi[l][s];
            if (hi - lo >= 256) begin
              first = lo + 64;
              last = hi - 65;
              rate = (1000 * (last - first)) / (lat_time[l][last] - lat_time[l][first]);
              rate_passes++;
              if (pass == 0 && rate < anchor_rate) anchor_rate = rate;
              if (pass == 1 && rate < nonanchor_rate) nonanchor_rate = rate;
            end
          end
        end
      end
    endtask

    static function automatic real edge_ns(input int c);
      return (real'(c) + 0.5) * period_ns;
    endfunction

    static task automatic bench_init();
      say("reset");
      rst_n = 1'b0;
      prst_n = 1'b0;
      rst_fall_ns = $realtime;
      #(2.0 * reset_min_ns);
      rst_n = 1'b1;
      prst_n = 1'b1;
      last_release_ns = $realtime;
      repeat (8) @(posedge clk);
      armed = 1'b1;
    endtask

    // Assert a reset off the clock edges and hold it for len_ns
    static task automatic pulse_reset(input bit core, input bit apb, input real len_ns);
      #(real'($urandom_range(997, 1)) * 0.001 * period_ns);
      resets_applied++;
      if (core) begin
        rst_n = 1'b0;
        rst_fall_ns = $realtime;
        case_abort = 1'b1;
      end
      if (apb) prst_n = 1'b0;
      #(len_ns);
      if (core) begin
        for (int p = 0; p < 8; p++) table_case[p] = "";
        rst_n = 1'b1;
      end
      if (apb) prst_n = 1'b1;
      last_release_ns = $realtime;
    endtask

    // Offer the bitstreams again while the core is still in reset
    static task automatic core_reset_restart(input bit apb, input real len_ns);
      fork
        pulse_reset(1'b1, apb, len_ns);
        begin
          // Wait until the ports have seen the reset before restarting the streams
          repeat (reset_lag_allowed + 2) @(posedge clk);
          stream_restart();
          bitstreams_on();
          streams_fresh = 1'b1;
        end
      join
    endtask

    // Access in the first APB cycle after a reset: refused without effect, or done
    static task automatic first_access_check(input logic [7:0] value);
      logic [31:0] rdata;
      bit err, cut;
      apb_access(1'b1, REG_CFG_MASK, {24'h0, value}, rdata, err, cut);
      if (cut) fail("first access after the reset was cut");
      if (err) say("first access after the reset refused");
      else say("first access after the reset performed");
      repeat (10) @(posedge pclk);
      reg_expect(REG_CFG_MASK, err ? 32'h0 : {24'h0, value}, 32'hFF, "first access after reset");
      if (err) begin
        reg_write(REG_CFG_MASK, {24'h0, value});
        reg_expect(REG_CFG_MASK, {24'h0, value}, 32'hFF, "register write after reset");
      end
    endtask

    static task automatic test_workload();
      ensure_on();
      load_case("workload");
      run_case();
      measure_rates();
      begin
        int chosen;
        real start_ns, end_ns;
        chosen = -1;
        for (int s = 0; s < step_count; s++) if (used_of[s] == 8'hFF && chosen < 0) chosen = s;
        if (chosen < 0) fail("workload has no tile step with all partitions on");
        start_ns = 0.0;
        end_ns = 1.0e12;
        for (int l = 0; l < 8; l++) begin
          real first_ns, last_ns;
          first_ns = edge_ns(lat_time[l][anchor_hi[l][chosen]]);
          last_ns = edge_ns(lat_time[l][step_hi[l][chosen] - 1]);
          if (first_ns > start_ns) start_ns = first_ns;
          if (last_ns < end_ns) end_ns = last_ns;
        end
        if (end_ns <= start_ns) fail("workload non-anchor passes do not overlap");
        if (rate_passes == 0) fail("workload passes are too short to measure a rate");
        $display("FIGURE latency_cycles %0d", latency_max);
        $display("FIGURE anchor_rate_permille %0d", anchor_rate);
        $display("FIGURE nonanchor_rate_permille %0d", nonanchor_rate);
        $display("FIGURE nonanchor_start_ns %0d", int'(start_ns));
        $display("FIGURE nonanchor_end_ns %0d", int'(end_ns));
      end
    endtask

    static task automatic test_iso();
      logic [31:0] status;
      logic [31:0] desc3, desc4;
      wait_pwr(PWR_OFF, 4 * MIN_OFF_CYCLES);
      load_case("iso");
      if (!case_iso) fail("case iso is not marked for func_iso");
      if ((case_used & 8'hF0) != 0) fail("case iso uses partitions 4 to 7");

      // Lanes 4 to 7 are offered words that must never be taken
      for (int l = 4; l < 8; l++) junk[l] = 1'b1;

      // A segment linking partition 3 to 4 is refused while 4 to 7 are off
      say("segment across partitions 3 and 4 while 4 to 7 are off");
      desc3 = desc_of[0][3] & ~32'h0002_0000;
      desc4 = {14'h0, 2'b10, 1'b0, 7'd64, 2'b00, desc_of[0][3][5:0]};
      reg_write(REG_TILE_DESC + 12'(4 * 3), desc3);
      reg_write(REG_TILE_DESC + 12'(4 * 4), desc4);
      reg_refused(REG_SEG_START, 32'h18, ERR_SEG, "SEG_START 3 to 4 in func_iso");
      reg_refused(REG_SEG_START, 32'hF8, ERR_SEG, "SEG_START 3 to 7 in func_iso");
      reg_read(REG_PART_STATUS, status);
      if (status[15:8] != 0) fail($sformatf("refused start left PART_STATUS 0x%08h", status));

      say("decode in func_iso");
      run_case();
      for (int l = 4; l < 8; l++) junk[l] = 1'b0;
      repeat (4) @(posedge clk);

      say("decode the same stream in func");
      ensure_on();
      keep_power = 1'b1;
      run_case();
      keep_power = 1'b0;

      // Offer a word every 32 cycles, so that the lanes still have room when the down request lands
      say("power down with words offered on lanes 4 to 7");
      junk_taken = 0;
      junk_period = 32;
      junk_allowed = 1'b1;
      for (int l = 4; l < 8; l++) junk[l] = 1'b1;
      port_close_last = -1;
      reg_write(REG_PWR_CTRL, 32'h2);
      for (int i = 0; i < 100 && sw_en === 1'b1; i++) @(posedge clk);
      repeat (2) @(posedge clk);
      if (port_close_last < 0) fail("sw_en did not fall after the down request");
      junk_allowed = 1'b0;
      say($sformatf("%0d words taken on lanes 4 to 7 while on, lanes closed %0d cycles before sw_en fell",
                    junk_taken, port_close_last));
      wait_pwr(PWR_OFF, sw_fall_cycles + 2 * MIN_OFF_CYCLES + 2000);
      for (int l = 4; l < 8; l++) junk[l] = 1'b0;
      junk_period = 0;
    endtask

    // Decode the anchor pass of lane l in step s from its first word, for the first word
    // of the next pass
    static task automatic anchor_pass_end(input int l, input int s, input int first, output int next);
      logic [31:0] state [4];
      int unit;
      for (int k = 0; k < 4; k++) state[k] = bs_mem[l][first + k];
      unit = 2 * (first + 4);
      for (int i = anchor_lo[l][s]; i < anchor_hi[l][s]; i++) begin
        logic [255:0] row;
        logic [31:0] x, word;
        longint low, high, slot;
        int symbol, sub;
        row = cdf_mem[prm_mem[l][i][13:8]][255:0];
        sub = (i - anchor_lo[l][s]) % 4;
        x = state[sub];
        slot = longint'(x[11:0]);
        symbol = 0;
        for (int k = 1; k < 16; k++) if (longint'(row[16 * k +: 16]) <= slot) symbol = k;
        low = longint'(row[16 * symbol +: 16]);
        high = (symbol == 15) ? 4096 : longint'(row[16 * (symbol + 1) +: 16]);
        x = 32'((high - low) * longint'(x[31:12]) + slot - low);
        if (x < 32'h10000) begin
          word = bs_mem[l][unit / 2];
          x = {x[15:0], word[16 * (unit % 2) +: 16]};
          unit++;
        end

        // Remove the escape tail
        if (symbol == 15) begin
          x = {8'h00, x[31:12], x[3:0]};
          if (x < 32'h10000) begin
            word = bs_mem[l][unit / 2];
            x = {x[15:0], word[16 * (unit % 2) +: 16]};
            unit++;
          end
        end
        state[sub] = x;
      end

      // Check the final states, so that a wrong end is not trusted
      for (int k = 0; k < 4; k++)
        if (state[k] != 32'h0001_0000)
          fail($sformatf("lane %0d step %0d: the bench's decode of the anchor pass ends with substream %0d at 0x%08h", l, s, k, state[k]));
      next = (unit + 1) / 2;
    endtask

    // Offer the words first to last of every lane in mask, the first four late_gap cycles apart
    static task automatic offer_pass_words(input logic [7:0] mask, input int first [8], input int last [8], input string pass);
      for (int l = 0; l < 8; l++)
        if (mask[l] && bs_idx[l] != first[l])
          fail($sformatf("lane %0d took %0d bitstream words before the %s pass's words from word %0d were offered", l, bs_idx[l], pass, first[l]));
      for (int k = 1; k <= 4 && late_gap > 0; k++) begin
        for (int l = 0; l < 8; l++) if (mask[l]) bs_limit[l] = first[l] + k;
        for (int l = 0; l < 8; l++) if (mask[l]) while (bs_idx[l] < first[l] + k && !failed) @(posedge clk);
        repeat (late_gap) @(posedge clk);
      end
      for (int l = 0; l < 8; l++) if (mask[l]) bs_limit[l] = last[l];
    endtask

    // Hold each pass's bitstream words, its initial states first, until LATE_STATE_DELAY cycles
    // after the pass has started and taken its first parameter word, then offer them
    static task automatic late_state_offers();
      logic [7:0] mask;
      int first [8], next [8], last [8];
      int start, taken;
      if (step_count != 1 || seg_count_of[0] != 1) fail($sformatf("case %s is not one step of one segment", case_name));
      mask = seg_mask_of[0][0];
      for (int l = 0; l < 8; l++) begin
        first[l] = 0;
        next[l] = 0;
        if (mask[l]) anchor_pass_end(l, 0, 0, next[l]);
        last[l] = bs_count[l];
      end

      // Anchor pass
      @(posedge clk);
      wait (seg_active[0] || failed);
      start = 0;
      for (int l = 0; l < 8; l++)
        if (mask[l] && seg_start_cycle[l][0] + SEG_START_CYCLES > start) start = seg_start_cycle[l][0] + SEG_START_CYCLES;
      forever begin
        bit begun;
        begun = 1'b1;
        for (int l = 0; l < 8; l++) if (mask[l] && prm_idx[l] <= anchor_lo[l][0]) begun = 1'b0;
        if ((begun && cycle >= start) || failed) break;
        @(posedge clk);
      end
      repeat (LATE_STATE_DELAY) @(posedge clk);
      taken = DEPTH;
      for (int l = 0; l < 8; l++) if (mask[l] && prm_idx[l] - anchor_lo[l][0] < taken) taken = prm_idx[l] - anchor_lo[l][0];
      say($sformatf("anchor pass words offered %0d cycles after its start, with at least %0d of its parameter words taken in each lane",
                    cycle - start, taken));
      offer_pass_words(mask, first, next, "anchor");

      // Non-anchor pass, from the later of the last anchor latent and CTX_READY
      wait (seg_released[0] || failed);
      start = 0;
      for (int l = 0; l < 8; l++) begin
        if (mask[l]) begin
          if (lat_time[l][anchor_hi[l][0] - 1] + NONANCHOR_START_CYCLES > start) start = lat_time[l][anchor_hi[l][0] - 1] + NONANCHOR_START_CYCLES;
          if (ctx_ready_cycle[l][0] >= 0 && ctx_ready_cycle[l][0] + CTX_READY_CYCLES > start) start = ctx_ready_cycle[l][0] + CTX_READY_CYCLES;
        end
      end
      forever begin
        bit begun;
        begun = 1'b1;
        for (int l = 0; l < 8; l++) if (mask[l] && prm_idx[l] <= anchor_hi[l][0]) begun = 1'b0;
        if ((begun && cycle >= start) || failed) break;
        @(posedge clk);
      end
      repeat (LATE_STATE_DELAY) @(posedge clk);
      taken = DEPTH;
      for (int l = 0; l < 8; l++) if (mask[l] && prm_idx[l] - anchor_hi[l][0] < taken) taken = prm_idx[l] - anchor_hi[l][0];
      say($sformatf("non-anchor pass words offered %0d cycles after its start, with at least %0d of its parameter words taken in each lane",
                    cycle - start, taken));
      offer_pass_words(mask, next, last, "non-anchor");
    endtask

    static task automatic test_backpressure();
      bit reused [8];
      load_case("small8");
      say("random lat_ready and input gaps");
      prm_gap_pct = 30;
      bs_gap_pct = 40;
      lat_ready_pct = 60;
      lat_burst_permille = 4;
      run_case();
      say("heavy back-pressure");
      prm_gap_pct = 60;
      bs_gap_pct = 10;
      lat_ready_pct = 25;
      lat_burst_permille = 10;
      run_case();

      // Offer every pass's words only once its first rows are ready, so that each symbol
      // waits for its substream's initial state, once one word a cycle and once sparsely.
      // The partitions keep the weights just written to save the APB writes.
      prm_gap_pct = 0;
      bs_gap_pct = 0;
      lat_ready_pct = 100;
      lat_burst_permille = 0;
      prm_before_start = 1'b1;
      late_states = 1'b1;
      for (int l = 0; l < 8; l++) begin
        reused[l] = desc_of[0][l][18];
        desc_of[0][l][18] = 1'b1;
      end
      for (int n = 0; n < 2; n++) begin
        late_gap = n * LATE_STATE_GAP;
        if (late_gap == 0) say("each pass's bitstream words held until its rows are ready, then offered one a cycle");
        else say($sformatf("each pass's bitstream words held until its rows are ready, the first four with gaps of %0d cycles", late_gap));
        fork
          run_case();
          late_state_offers();
        join
      end
      late_states = 1'b0;
      late_gap = 0;
      prm_before_start = 1'b0;
      for (int l = 0; l < 8; l++) desc_of[0][l][18] = reused[l];

      // Starve the lanes of bitstream so that they stop between two symbols, and hold
      // the last three latents of lane 7 in the top's output stages
      say("sparse bitstream words, lat_ready of lane 7 held over the end of the tile");
      prm_gap_pct = 0;
      bs_gap_pct = 97;
      lat_ready_pct = 100;
      lat_burst_permille = 0;
      fork
        run_case();
        begin
          logic [31:0] rdata, status;
          bit err, cut;
          int owed;
          @(posedge clk);
          wait (seg_active[0] || failed);
          lat_hold_at[7] = lat_count[7] - 3;
          for (int l = 0; l < 7; l++) wait (lat_idx[l] >= lat_count[l] || failed);
          wait ((lat_idx[7] >= lat_hold_at[7] && prm_idx[7] >= prm_count[7] && bs_idx[7] >= bs_count[7]) || failed);
          repeat (100) @(posedge clk);
          owed = lat_count[7] - lat_idx[7];
          if (owed != 3) fail($sformatf("lane 7 owes %0d latents while held, expected 3", owed));

          // Poll as the host would before a power-down, then ask for it anyway
          for (int i = 0; i < 8; i++) begin
            reg_read(REG_PART_STATUS, status);
            if (!status[15]) break;
          end
          say($sformatf("lane 7 holds %0d latents, PART_STATUS 0x%08h", owed, status));
          if (!status[15])
            fail($sformatf("PART_STATUS 0x%08h: partition 7 left its segment while lane 7 owed %0d latents", status, owed));
          apb_access(1'b1, REG_PWR_CTRL, 32'h2, rdata, err, cut);
          if (cut) fail("down request cut off");
          if (!err)
            fail($sformatf("down request accepted while lane 7 still held %0d latents (PART_STATUS 0x%08h)", owed, status));
          reg_expect(REG_ERR_STATUS, 32'h1 << ERR_PWR, 32'hFFFF_FFFF, "ERR_STATUS after the refused down request");
          reg_write(REG_ERR_STATUS, 32'h1 << ERR_PWR);
          reg_expect(REG_PWR_STATUS, 32'h33, 32'h77, "still on after the refused down request");
          say("down request refused while lane 7 held latents");

          // Let the held latents go one at a time, down to the last one at the east port
          for (int left = 2; left >= 1; left--) begin
            lat_hold_at[7] = lat_count[7] - left;
            wait (lat_idx[7] >= lat_hold_at[7] || failed);
            repeat (20) @(posedge clk);
            owed = lat_count[7] - lat_idx[7];
            if (owed != left || lat_valid[7] !== 1'b1)
              fail($sformatf("lane 7 owes %0d latents with lat_valid %0b, expected %0d held at the port", owed, lat_valid[7], left));
            reg_read(REG_PART_STATUS, status);
            if (!status[15])
              fail($sformatf("PART_STATUS 0x%08h: partition 7 left its segment while lane 7 owed %0d latents", status, owed));
          end
          reg_refused(REG_PWR_CTRL, 32'h2, ERR_PWR, "down request with the last latent of lane 7 at its port");
          say($sformatf("lane 7 holds its last latent, PART_STATUS 0x%08h, releasing lat_ready", status));

          // Release the last latent, then poll until partition 7 leaves its segment
          lat_hold_at[7] = -1;
          for (int i = 0; i < 20; i++) begin
            reg_read(REG_PART_STATUS, status);
            if (!status[15]) break;
          end
          if (lat_idx[7] != lat_count[7])
            fail($sformatf("lane 7 delivered %0d of %0d latents after lat_ready was released", lat_idx[7], lat_count[7]));
          if (status[15])
            fail($sformatf("PART_STATUS 0x%08h: partition 7 still in its segment after lane 7 delivered its last latent", status));
          say($sformatf("lane 7 delivered every latent, PART_STATUS 0x%08h", status));
        end
      join
      reg_write(REG_PWR_CTRL, 32'h2);
      wait_pwr(PWR_OFF, sw_fall_cycles + 2 * MIN_OFF_CYCLES + 2000);
      say("every latent delivered, then powered down");

      // Starve the lanes of case iso too. Its classes set bit 3 of the CDF row address,
      // which small8's two (18 and 34) leave clear.
      say("sparse bitstream words on case iso in func_iso");
      load_case("iso");
      run_case();
    endtask

    static task automatic check_rates();
      measure_rates();
      say($sformatf("rate %0d / %0d per mille over %0d passes", anchor_rate, nonanchor_rate, rate_passes));
    endtask

    // With parameter words waiting and lat_ready high, a non-anchor pass leaves one latent a cycle
    static task automatic check_back_to_back();
      int passes;
      passes = 0;
      for (int l = 0; l < 8; l++) begin
        for (int s = 0; s < step_count; s++) begin
          for (int i = anchor_hi[l][s] + 1; i < step_hi[l][s]; i++) begin
            if (lat_time[l][i] - lat_time[l][i - 1] != 1)
              fail($sformatf("lane %0d: %0d cycles between latents of a non-anchor pass, before %s", l,
                             lat_time[l][i] - lat_time[l][i - 1], describe_symbol(l, i)));
          end
          if (step_hi[l][s] > anchor_hi[l][s]) passes++;
        end
      end
      say($sformatf("%0d non-anchor passes left one latent a cycle", passes));
    endtask

    static task automatic test_escapes();
      load_case("escapes");
      run_case();
      check_rates();
      if (rate_passes == 0) fail("escapes case has no pass long enough for a rate");
      if (anchor_rate < 1000 || nonanchor_rate < 1000)
        fail($sformatf("escapes: rate %0d / %0d per mille, expected 1000", anchor_rate, nonanchor_rate));
    endtask

    static task automatic test_edges();
      load_case("edges");
      run_case();
      check_rates();

      // The same steps with every word offered before its segment starts, so that
      // a reuse_weights lane streams across the pass change, and CTX_READY after
      // the anchor latents have left
      say("edges with every word offered ahead, CTX_READY after the anchor latents");
      prm_before_start = 1'b1;
      ctx_after_anchors = 1'b1;
      run_case();
      prm_before_start = 1'b0;
      ctx_after_anchors = 1'b0;

      // Segments of one partition beside idle neighbors
      load_case("singles");
      run_case();

      // Narrow members behind full ones, with every parameter word offered ahead of its
      // pass. The narrow member's west gathers follow each other closely, and the full
      // member's east gathers meet the narrow member's first reads.
      load_case("narrow");
      prm_ahead = 1'b1;
      run_case();
      prm_ahead = 1'b0;
      check_back_to_back();
    endtask

    // One decode of the pause sweep, with the pauses of pause_plan before the same words of
    // each pass, and the first word of each pass moved by phase cycles
    static task automatic pause_decode(input int phase, input string plan);
      int lo [2], hi [2], worst [2], worst_word [2], offset [2];
      lo[0] = anchor_lo[0][0];
      hi[0] = anchor_hi[0][0];
      lo[1] = anchor_hi[0][0];
      hi[1] = step_hi[0][0];
      for (int pass = 0; pass < 2; pass++)
        for (int j = 0; j < PAUSE_WORDS; j++) prm_pause[0][lo[pass] + j] = pause_plan[j];
      anchor_lead = PAUSE_ANCHOR_LEAD + phase;
      nonanchor_delay[0] = PAUSE_NONANCHOR_DELAY + phase;
      run_case();
      for (int pass = 0; pass < 2; pass++)
        for (int j = 0; j < PAUSE_WORDS; j++) prm_pause[0][lo[pass] + j] = 0;
      pause_decodes++;

      // Each pass must have started before its first word
      offset[0] = prm_time[0][lo[0]] - seg_start_cycle[0][0] - SEG_START_CYCLES;
      offset[1] = prm_time[0][lo[1]] - lat_time[0][hi[0] - 1];
      if (offset[0] < 1)
        fail($sformatf("decode %0d: first anchor word %0d cycles after the earliest start of its pass, expected at least 1",
                       pause_decodes, offset[0]));
      if (offset[1] < NONANCHOR_START_CYCLES)
        fail($sformatf("decode %0d: first non-anchor word %0d cycles after the last anchor latent, expected at least %0d",
                       pause_decodes, offset[1], NONANCHOR_START_CYCLES));

      // Worst word of each pass
      for (int pass = 0; pass < 2; pass++) begin
        worst[pass] = 0;
        worst_word[pass] = 0;
        for (int i = lo[pass]; i < hi[pass]; i++) begin
          if (latency_of[0][i] > worst[pass]) begin
            worst[pass] = latency_of[0][i];
            worst_word[pass] = i - lo[pass];
          end
        end
        if (worst[pass] > pause_worst[pass]) begin
          pause_worst[pass] = worst[pass];
          pause_worst_where[pass] = $sformatf("word %0d, decode %0d, %s", worst_word[pass], pause_decodes, plan);
        end
      end
      say($sformatf("decode %0d, %s: anchor %0d cycles at word %0d (first word %0d cycles after the earliest start), non-anchor %0d at word %0d (first word %0d cycles after the last anchor latent)%s",
                    pause_decodes, plan, worst[0], worst_word[0], offset[0], worst[1], worst_word[1], offset[1],
                    (worst[0] > LATENCY_BOUND || worst[1] > LATENCY_BOUND) ? string'(", over the bound") : string'("")));
    endtask

    // Words of a tile that keeps its weights, each pass offered only once it has started,
    // with pauses of one to three cycles before some words of each pass
    static task automatic test_pauses();
      int words [12] = '{1, 2, 3, 4, 5, 6, 7, 8, 11, 16, 29, 63};
      int spacing [3] = '{2, 3, 5};
      string pass_name [2];
      pass_name[0] = "anchor";
      pass_name[1] = "non-anchor";

      load_case("small");
      if (step_count != 1 || used_of[0] != 8'h01) fail("case small is not one tile step of partition 0");
      if (anchor_hi[0][0] - anchor_lo[0][0] != PAUSE_WORDS || step_hi[0][0] - anchor_hi[0][0] != PAUSE_WORDS)
        fail($sformatf("case small does not have %0d words in each pass", PAUSE_WORDS));

      // Write the weights once, then start every tile with reuse_weights. Partition 0 keeps
      // the weights of case small, so the latents stay those of the case.
      say("first decode writes the context weights");
      run_case();
      desc_of[0][0][18] = 1'b1;
      latency_sweep = 1'b1;
      pause_decodes = 0;
      for (int pass = 0; pass < 2; pass++) pause_worst[pass] = 0;

      // One pause
      foreach (words[n]) begin
        for (int pause = 1; pause <= 3; pause++) begin
          for (int phase = 0; phase < PAUSE_PHASES; phase++) begin
            for (int j = 0; j < PAUSE_WORDS; j++) pause_plan[j] = 0;
            pause_plan[words[n]] = pause;
            pause_decode(phase, $sformatf("%0d-cycle pause before word %0d", pause, words[n]));
          end
        end
      end

      // Pauses before words 1 and 2
      for (int first = 1; first <= 3; first++) begin
        for (int second = 1; second <= 3; second++) begin
          for (int phase = 0; phase < PAUSE_PHASES; phase++) begin
            for (int j = 0; j < PAUSE_WORDS; j++) pause_plan[j] = 0;
            pause_plan[1] = first;
            pause_plan[2] = second;
            pause_decode(phase, $sformatf("pauses of %0d and %0d cycles before words 1 and 2", first, second));
          end
        end
      end

      // Pauses of 1, 2 and 3 cycles in turn throughout the pass
      foreach (spacing[n]) begin
        for (int phase = 0; phase < PAUSE_PHASES; phase++) begin
          for (int j = 0; j < PAUSE_WORDS; j++) pause_plan[j] = (j > 0 && j % spacing[n] == 0) ? (j / spacing[n] - 1) % 3 + 1 : 0;
          pause_decode(phase, $sformatf("pauses of 1, 2 and 3 cycles in turn, one every %0d words", spacing[n]));
        end
      end

      latency_sweep = 1'b0;
      anchor_lead = 0;
      nonanchor_delay[0] = 0;
      for (int pass = 0; pass < 2; pass++)
        say($sformatf("%s pass: at most %0d cycles over %0d decodes, at %s", pass_name[pass], pause_worst[pass], pause_decodes,
                      pause_worst_where[pass]));
      if (latency_misses > 0) begin
        int pass;
        pass = (pause_worst[1] > pause_worst[0]) ? 1 : 0;
        fail($sformatf("%0d of %0d decodes have a word over %0d cycles, the worst %0d cycles in the %s pass at %s", latency_misses,
                       pause_decodes, LATENCY_BOUND, pause_worst[pass], pass_name[pass], pause_worst_where[pass]));
      end
    endtask

    static task automatic test_power();
      int state, start;
      logic [31:0] raw, status;

      // Race a down request in UP_WAIT against sw_ack, from late to early
      say("down request in UP_WAIT with sw_ack rising 24 to 4 cycles after its setup");
      wait_pwr(PWR_OFF, 4 * MIN_OFF_CYCLES);
      sw_fall_cycles = 10;
      begin
        logic [31:0] rdata;
        bit err, cut;
        int accepted, refused;
        accepted = 0;
        refused = 0;
        for (int delay = 24; delay >= 4; delay--) begin
          sw_stuck = 1'b1;
          sw_rise_cycles = 1;
          reg_write(REG_PWR_CTRL, 32'h1);
          fork
            apb_access(1'b1, REG_PWR_CTRL, 32'h2, rdata, err, cut);
            begin
              // Let sw_ack rise 0.3 ns after the delay-th clk edge that follows the setup edge
              @(posedge pclk);
              repeat (delay - 1) @(posedge clk);
              #(0.1 * period_ns);
              sw_stuck = 1'b0;
            end
          join
          if (cut) fail("down request cut off");
          if (!err) begin
            accepted++;
            for (int i = 0; i < 100 && sw_en === 1'b1; i++) @(posedge clk);
            read_pwr(state, raw);
            if (sw_en === 1'b1 || (state != PWR_DOWN_WAIT && state != PWR_OFF))
              fail($sformatf("down request accepted with sw_ack rising %0d cycles after its setup, but sw_en %0b and PWR_STATUS 0x%02h",
                             delay, sw_en, raw[7:0]));
          end else begin
            refused++;
            reg_read(REG_ERR_STATUS, status);
            if (status != 32'h1 << ERR_PWR)
              fail($sformatf("down request refused with sw_ack rising %0d cycles after its setup, but ERR_STATUS 0x%08h", delay, status));
            reg_write(REG_ERR_STATUS, 32'h1 << ERR_PWR);
            wait_pwr(PWR_ON, 2000);
            reg_write(REG_PWR_CTRL, 32'h2);
          end
          wait_pwr(PWR_OFF, sw_fall_cycles + 2 * MIN_OFF_CYCLES + 2000);
        end
        say($sformatf("%0d down requests accepted in UP_WAIT, %0d refused after sw_ack", accepted, refused));
      end
      sw_rise_cycles = 20;

      // Withdrawn power-ups, with up requests placed against the minimum off time
      say("withdrawn power-ups with a silent switch, lanes 4 to 7 offered words");
      wait_pwr(PWR_OFF, 4 * MIN_OFF_CYCLES);
      sw_stuck = 1'b1;
      for (int l = 4; l < 8; l++) junk[l] = 1'b1;
      begin
        int setup, up_latency, late_rise, refused;
        bit err, accepted;

        // Measure the delay from the end of an up request's setup phase to the rise of sw_en
        setup = cycle + 60;
        placed_write(REG_PWR_CTRL, 32'h1, setup, err);
        if (err) fail("up request refused in OFF");
        wait_sw_en(1'b1, "an up request in OFF");
        up_latency = sw_en_rise_cycle - setup;
        if (up_latency <= 0) fail($sformatf("sw_en rose %0d cycles after the setup phase of the up request", up_latency));
        reg_expect(REG_PWR_STATUS, 32'h61, 32'h77, "UP_WAIT with a silent switch");
        say($sformatf("sw_en rises %0d cycles after the clk cycle that holds the end of an up request's setup phase", up_latency));

        say("sw_ack raised late and dropped before DOWN_WAIT may end, up request one cycle early");
        withdraw_power_up(300, 400, -1, up_latency, accepted);
        up_until_accepted(refused);

        say("no sw_ack, up request for the earliest rise of sw_en");
        withdraw_power_up(0, 0, 0, up_latency, accepted);
        if (!accepted) up_until_accepted(refused);

        // Raise sw_ack near the end of the switch's window and hold it past the first
        // sample that could end DOWN_WAIT
        late_rise = int'(0.95 * LATE_ACK_LIMIT_NS / period_ns);
        if (late_rise + 50 > DOWN_WAIT_CYCLES - ACK_TO_OFF_CYCLES)
          fail($sformatf("clk of %0.3f ns too fast for a late sw_ack before the end of DOWN_WAIT", period_ns));
        say("sw_ack raised late and held past the end of DOWN_WAIT, up request one cycle early");
        withdraw_power_up(late_rise, 500, -1, up_latency, accepted);
      end
      sw_stuck = 1'b0;
      for (int l = 4; l < 8; l++) junk[l] = 1'b0;

      // Slow switch: UP_WAIT until sw_ack, then ON
      say("power up with a slow sw_ack");
      wait_pwr(PWR_OFF, 4 * MIN_OFF_CYCLES);
      sw_rise_cycles = 600;
      reg_write(REG_PWR_CTRL, 32'h1);
      read_pwr(state, raw);
      if (state != PWR_UP_WAIT || !raw[5] || !raw[6] || raw[4])
        fail($sformatf("PWR_STATUS 0x%02h while waiting for sw_ack", raw[7:0]));
      reg_refused(REG_PWR_CTRL, 32'h1, ERR_PWR, "up request in UP_WAIT");

      // Offer words on lanes 4 to 7 until shortly before sw_ack rises
      for (int l = 4; l < 8; l++) junk[l] = 1'b1;
      while (cycle - sw_en_rise_cycle < sw_rise_cycles - 40) @(posedge clk);
      for (int l = 4; l < 8; l++) junk[l] = 1'b0;
      wait_pwr(PWR_ON, 2000);
      reg_expect(REG_PWR_STATUS, 32'h33, 32'h77, "PWR_STATUS when on");
      if (cycle - sw_en_rise_cycle < sw_rise_cycles + UP_RESET_CYCLES)
        fail($sformatf("ON %0d cycles after sw_en, before sw_ack and the partition reset", cycle - sw_en_rise_cycle));
      reg_expect(REG_PART_STATUS, 32'h0, 32'hF0, "tables of 4 to 7 after power-up");

      say("decode on all partitions");
      load_case("small8");
      run_case();

      // Offer the tile again on lanes 4 to 7 before its start, until they stop taking words
      say("words of the tile offered on lanes 4 to 7 ahead of its start");
      stream_restart();
      for (int l = 4; l < 8; l++) begin
        prm_limit[l] = step_hi[l][0];
        bs_limit[l] = bs_count[l];
      end
      begin
        int last_sum, sum, still;
        last_sum = -1;
        still = 0;
        while (still < 100) begin
          @(posedge clk);
          sum = 0;
          for (int l = 4; l < 8; l++) sum += prm_idx[l] + bs_idx[l];
          still = (sum == last_sum) ? still + 1 : 0;
          last_sum = sum;
        end
      end
      for (int l = 4; l < 8; l++)
        if (prm_idx[l] == 0 || bs_idx[l] == 0)
          fail($sformatf("lane %0d took %0d parameter and %0d bitstream words ahead of the start, expected some of each", l,
                         prm_idx[l], bs_idx[l]));
      say($sformatf("lanes 4 to 7 took %0d/%0d/%0d/%0d parameter and %0d/%0d/%0d/%0d bitstream words", prm_idx[4], prm_idx[5],
                    prm_idx[6], prm_idx[7], bs_idx[4], bs_idx[5], bs_idx[6], bs_idx[7]));

      // Slow fall: DOWN_WAIT until sw_ack falls
      say("power down with a slow sw_ack");
      sw_fall_cycles = 1800;
      reg_refused(REG_PWR_CTRL, 32'h3, ERR_PWR, "up and down in one write");
      reg_write(REG_PWR_CTRL, 32'h2);
      read_pwr(state, raw);
      if (state != PWR_DOWN_WAIT || raw[5] || !raw[6]) fail($sformatf("PWR_STATUS 0x%02h after a down request", raw[7:0]));

      // Withdraw the words still offered, since the power-down discards what the lanes hold
      stream_restart();
      reg_refused(REG_PWR_CTRL, 32'h1, ERR_PWR, "up request during power-down");
      for (int l = 4; l < 8; l++) junk[l] = 1'b1;
      reg_refused(REG_PWR_CTRL, 32'h2, ERR_PWR, "down request during power-down");
      wait_pwr(PWR_OFF, 4000);
      if (sw_ack) fail("state OFF while sw_ack is still high");
      if (cycle - sw_en_fall_cycle < sw_fall_cycles) fail("state OFF before sw_ack fell");
      reg_refused(REG_PWR_CTRL, 32'h2, ERR_PWR, "down request when off");

      // Fast fall: the minimum off time rules
      for (int l = 4; l < 8; l++) junk[l] = 1'b0;
      repeat (4) @(posedge clk);
      say("power up, reload and decode the tile from its first word");
      sw_rise_cycles = 30;
      sw_fall_cycles = 10;
      power_up();
      reg_expect(REG_PART_STATUS, 32'h0, 32'hF0, "tables of 4 to 7 after the second power-up");
      run_case();
      say("power down with a fast sw_ack");
      start = cycle;
      power_down();
      if (cycle - start < DOWN_WAIT_CYCLES) fail($sformatf("state OFF %0d cycles after the down request", cycle - start));

      // Core reset while on
      say("core reset while on, then an immediate up request");
      power_up();
      sw_fall_cycles = 1500;
      pulse_reset(1'b1, 1'b0, reset_min_ns);
      begin
        logic [31:0] rdata;
        bit err, cut;
        int refused;
        refused = 0;
        forever begin
          apb_access(1'b1, REG_PWR_CTRL, 32'h1, rdata, err, cut);
          if (!err) break;
          refused++;
          if (refused > 2000) fail("up request never accepted after the core reset");
        end
        say($sformatf("up request accepted after %0d refusals, %0d cycles after the reset", refused, cycle - off_since));
        if (refused == 0) fail("up request accepted right after a core reset");
      end
      sw_fall_cycles = 10;
      wait_pwr(PWR_ON, 4000);
      reg_expect(REG_PART_STATUS, 32'h0, 32'hFF, "tables after a core reset");
      reg_expect(REG_ERR_STATUS, 32'h1 << ERR_PWR, 32'hFFFF_FFFF, "ERR_STATUS after refused up requests");
      reg_write(REG_ERR_STATUS, 32'hFFFF_FFFF);

      // Reset release with the minimum off time still running
      say("core reset while on, sw_ack falling fast");
      pulse_reset(1'b1, 1'b0, reset_min_ns);
      begin
        logic [31:0] rdata;
        bit err, cut;
        forever begin
          apb_access(1'b1, REG_PWR_CTRL, 32'h1, rdata, err, cut);
          if (!err) break;
        end
      end
      wait_pwr(PWR_ON, 4000);
      reg_write(REG_ERR_STATUS, 32'hFFFF_FFFF);
      load_case("small8");
      run_case();

      // Stuck switch
      say("power up with a stuck sw_ack");
      power_down();
      reg_write(REG_ERR_STATUS, 32'hFFFF_FFFF);
      sw_stuck = 1'b1;
      for (int l = 4; l < 8; l++) junk[l] = 1'b1;
      reg_write(REG_PWR_CTRL, 32'h1);
      start = sw_en_rise_cycle;
      while (cycle - start < ACK_TIMEOUT - 400) @(posedge clk);
      reg_read(REG_ERR_STATUS, status);
      if (status[ERR_TIMEOUT]) fail($sformatf("sw_ack time-out flagged after %0d cycles", cycle - start));
      while (cycle - start < ACK_TIMEOUT + 200) @(posedge clk);
      reg_read(REG_ERR_STATUS, status);
      if (!status[ERR_TIMEOUT]) fail($sformatf("no sw_ack time-out after %0d cycles", cycle - start));
      reg_expect(REG_PWR_STATUS, 32'h61, 32'h77, "still waiting after the time-out");
      reg_write(REG_ERR_STATUS, 32'h1 << ERR_TIMEOUT);
      reg_expect(REG_ERR_STATUS, 32'h0, 32'hFFFF_FFFF, "time-out flag cleared");
      say("down request while waiting");
      reg_write(REG_PWR_CTRL, 32'h2);
      sw_stuck = 1'b0;
      for (int l = 4; l < 8; l++) junk[l] = 1'b0;
      wait_pwr(PWR_OFF, 4000);
      reg_expect(REG_ERR_STATUS, 32'h0, 32'hFFFF_FFFF, "ERR_STATUS at the end");
    endtask

    static task automatic run_bist(input logic [7:0] expect_ran);
      logic [31:0] status;
      int start, issued;
      issued = cycle;
      reg_write(REG_BIST_CTRL, 32'h1);
      reg_read(REG_BIST_STATUS, status);
      if (!status[0] && !status[1]) fail($sformatf("BIST_STATUS 0x%08h right after the start", status));
      if (status[0]) begin
        reg_refused(REG_BIST_CTRL, 32'h1, ERR_BIST, "BIST start while BIST runs");
        reg_write(REG_CFG_MASK, 32'h01);
        reg_write(REG_CFG_ADDR, {22'h0, LOC_GAIN_LO});
        reg_refused(REG_CFG_DATA, 32'h4040_4040, ERR_CFG, "parameter-bus write during BIST");
        reg_expect(REG_CFG_ADDR, {22'h0, LOC_GAIN_LO}, 32'h3FF, "CFG_ADDR after a refused write");
      end
      start = cycle;
      forever begin
        reg_read(REG_BIST_STATUS, status);
        if (!status[0]) break;
        if (cycle - start > 100000) fail("BIST did not finish");
      end
      say($sformatf("BIST done in about %0d cycles, BIST_STATUS 0x%08h", cycle - start, status));
      if (cycle - issued < BIST_MIN_CYCLES)
        fail($sformatf("BIST done %0d cycles after its start was written, a full march needs %0d", cycle - issued, BIST_MIN_CYCLES));
      if (!status[1] || status[15:8] != expect_ran)
        fail($sformatf("BIST_STATUS 0x%08h, expected done with partitions 0x%02h", status, expect_ran));
      reg_expect(REG_BIST_FAIL0, 32'h0, 32'hFFFF_FFFF, "BIST_FAIL0");
      reg_expect(REG_BIST_FAIL1, 32'h0, 32'hFFFF_FFFF, "BIST_FAIL1");
      reg_expect(REG_PART_STATUS, 32'h0, 32'hFF, "tables after BIST");
      for (int p = 0; p < 8; p++) table_case[p] = "";
    endtask

    static task automatic test_bist();
      logic [31:0] status;
      // Refused during the wait after reset, runs on 0 to 3 when off
      say("BIST start during power-down wait");
      reg_refused(REG_BIST_CTRL, 32'h1, ERR_BIST, "BIST start in DOWN_WAIT");
      wait_pwr(PWR_OFF, 4 * MIN_OFF_CYCLES);
      load_case("small8");
      for (int p = 0; p < 4; p++) table_case[p] = "";
      say("BIST with partitions 4 to 7 off");
      run_bist(8'h0F);

      say("BIST start while waiting for sw_ack");
      sw_rise_cycles = 300;
      reg_write(REG_PWR_CTRL, 32'h1);
      reg_refused(REG_BIST_CTRL, 32'h1, ERR_BIST, "BIST start in UP_WAIT");
      wait_pwr(PWR_ON, 2000);
      sw_rise_cycles = 20;

      say("BIST start while a segment runs");
      hold_ctx = 1'b1;
      fork
        run_case();
        begin
          wait (seg_active[0]);
          reg_refused(REG_BIST_CTRL, 32'h1, ERR_BIST, "BIST start in a segment");
          reg_read(REG_BIST_STATUS, status);
          if (status[0]) fail("BIST runs after a refused start");
          hold_ctx = 1'b0;
        end
      join

      say("BIST on all partitions");
      run_bist(8'hFF);
      say("segment start on unloaded tables");
      for (int p = 0; p < 8; p++) if (used_of[0][p]) reg_write(REG_TILE_DESC + 12'(4 * p), desc_of[0][p]);
      reg_refused(REG_SEG_START, {24'h0, seg_mask_of[0][0]}, ERR_SEG, "SEG_START on an unloaded table");
      reg_expect(REG_PART_STATUS, 32'h0, 32'hFF00, "no segment after the refused start");

      say("reload and decode");
      run_case();
    endtask

    static task automatic test_resets();
      logic [31:0] rdata;
      bit err, cut;
      int wait_cycles;
      load_case("small");

      // Core reset alone, mid-traffic
      say("core reset during the decode");
      fork
        run_case();
        begin
          @(posedge clk);
          wait (seg_active[0] || failed);
          wait (lat_idx[0] > anchor_hi[0][0] + 8 || failed);
          core_reset_restart(1'b0, reset_min_ns);
          first_access_check(8'h5A);
        end
      join
      reg_expect(REG_ERR_STATUS, 32'h0, 32'hFFFF_FFFF, "ERR_STATUS after the core reset");
      reg_expect(REG_PART_STATUS, 32'h0, 32'hFFFF_FFFF, "PART_STATUS after the core reset");
      say("decode after the core reset");
      run_case();

      // APB reset alone, mid-traffic: the decode goes on
      say("APB reset during the decode");
      fork
        run_case();
        begin
          @(posedge clk);
          wait (seg_active[0] || failed);
          wait (lat_idx[0] > 16 || failed);
          wait_cycles = $urandom_range(400, 0);
          repeat (wait_cycles) @(posedge clk);
          pulse_reset(1'b0, 1'b1, reset_min_ns);
          apb_access(1'b0, REG_ID, '0, rdata, err, cut);
          if (err) say("first access after the APB reset refused");
          else say("first access after the APB reset performed");
          if (!err && rdata != ID_VALUE) fail($sformatf("ID reads 0x%08h right after the APB reset", rdata));
        end
      join

      // Core reset cuts pending writes off
      say("core reset during a TILE_DESC write");
      load_tables(case_used);
      fork
        apb_access(1'b1, REG_TILE_DESC + 12'h4, desc_of[0][1] | 32'h1, rdata, err, cut);
        begin
          // Reach the core before the request does, so the access is still pending
          @(posedge pclk);
          #(0.5 * pclk_period_ns);
          pulse_reset(1'b1, 1'b0, reset_min_ns);
        end
      join
      if (!err) fail("TILE_DESC write cut off by a core reset ended without pslverr");
      repeat (10) @(posedge pclk);
      reg_expect(REG_TILE_DESC + 12'h4, 32'h0, 32'hFFFF_FFFF, "TILE_DESC after a cut write");
      reg_expect(REG_PART_STATUS, 32'h0, 32'hFFFF_FFFF, "PART_STATUS after a cut write");

      say("core reset during a SEG_START write");
      case_abort = 1'b0;
      load_tables(case_used);
      for (int p = 0; p < 8; p++) if (used_of[0][p]) reg_write(REG_TILE_DESC + 12'(4 * p), desc_of[0][p]);
      fork
        apb_access(1'b1, REG_SEG_START, {24'h0, seg_mask_of[0][0]}, rdata, err, cut);
        begin
          @(posedge pclk);
          #(0.5 * pclk_period_ns);
          pulse_reset(1'b1, 1'b0, reset_min_ns);
        end
      join
      if (!err) fail("SEG_START cut off by a core reset ended without pslverr");
      repeat (100) @(posedge pclk);
      reg_expect(REG_PART_STATUS, 32'h0, 32'hFFFF_FFFF, "PART_STATUS after a cut SEG_START");
      reg_expect(REG_ERR_STATUS, 32'h0, 32'hFFFF_FFFF, "ERR_STATUS after a cut SEG_START");
      say("decode after the cut writes");
      case_abort = 1'b0;
      run_case();

      // Move the fall of a minimum core reset across an ID read in steps of 0.5 ns
      say("core reset falling at 160 points of an ID read");
      begin
        int done_ok, done_err;
        done_ok = 0;
        done_err = 0;
        for (int k = 0; k < 160; k++) begin
          fork
            apb_access(1'b0, REG_ID, '0, rdata, err, cut);
            begin
              // Wake on the read's setup edge
              @(posedge pclk);
              #(0.5 * real'(k));
              rst_n = 1'b0;
              rst_fall_ns = $realtime;
              #(reset_min_ns);
              rst_n = 1'b1;
              last_release_ns = $realtime;
            end
          join
          if (cut) fail("ID read cut by prst_n");
          if (!err && rdata !== ID_VALUE)
            fail($sformatf("ID read completed without pslverr and returned 0x%08h, core reset falling %0.1f ns after its setup",
                           rdata, 0.5 * real'(k)));
          if (err) done_err++;
          else done_ok++;
          repeat (12) @(posedge pclk);
        end
        for (int p = 0; p < 8; p++) table_case[p] = "";
        say($sformatf("ID read: %0d completed with the value, %0d ended with pslverr", done_ok, done_err));
      end
    endtask

    // Write, then reset at a given delay into the transfer
    static task automatic reset_during_transfer(input bit core, input bit apb, input real delay_ns);
      logic [31:0] rdata, value;
      bit err, cut;
      logic [9:0] start_addr;
      case_abort = 1'b0;
      reg_write(REG_CFG_MASK, 32'h01);
      start_addr = 10'h00A + 10'($urandom_range(3, 0));
      reg_write(REG_CFG_ADDR, {22'h0, start_addr});
      fork
        apb_access(1'b1, core ? REG_TILE_DESC + 12'h8 : REG_CFG_DATA, 32'h0000_4004, rdata, err, cut);
        begin
          @(posedge pclk);
          #(delay_ns);
          pulse_reset(core, apb, reset_min_ns);
        end
      join
      repeat (12) @(posedge pclk);
      if (core) begin
        reg_expect(REG_TILE_DESC + 12'h8, 32'h0, 32'hFFFF_FFFF, "TILE_DESC after the reset");
        reg_expect(REG_PART_STATUS, 32'h0, 32'hFFFF_FFFF, "PART_STATUS after the reset");
        reg_expect(REG_CFG_ADDR, 32'h0, 32'h3FF, "CFG_ADDR after the reset");
      end else begin
        reg_read(REG_CFG_ADDR, value);
        if (value[9:0] != start_addr && value[9:0] != start_addr + 10'd1)
          fail($sformatf("CFG_ADDR 0x%03h after a write cut by prst_n, before 0x%03h", value[9:0], start_addr));
      end
      reg_expect(REG_ERR_STATUS, 32'h0, 32'hFFFF_FFFF, "ERR_STATUS after the reset");

      // Read back
      value = $urandom;
      reg_write(REG_CFG_MASK, value);
      reg_expect(REG_CFG_MASK, value, 32'hFF, "CFG_MASK read-back");
      reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    endtask

    static task automatic small_decode();
      case_abort = 1'b0;
      run_case();
    endtask

    static task automatic test_reset_min();
      string kinds [3];
      kinds[0] = "core";
      kinds[1] = "APB";
      kinds[2] = "both";
      load_case("small");
      say($sformatf("minimum reset length %0.2f ns", reset_min_ns));

      // From a random point of a decode
      for (int k = 0; k < 3; k++) begin
        int delay;
        bit core, apb;
        logic [31:0] value;
        core = (k != 1);
        apb = (k != 0);
        delay = $urandom_range(8000, 0);
        say($sformatf("%s reset %0d cycles into a decode", kinds[k], delay));
        fork
          small_decode();
          begin
            repeat (delay) @(posedge clk);
            if (core) core_reset_restart(apb, reset_min_ns);
            else pulse_reset(1'b0, 1'b1, reset_min_ns);
          end
        join
        repeat (12) @(posedge pclk);
        if (core) reg_expect(REG_PART_STATUS, 32'h0, 32'hFFFF_FFFF, "PART_STATUS after the reset");
        value = $urandom;
        reg_write(REG_CFG_MASK, value);
        reg_expect(REG_CFG_MASK, value, 32'hFF, "CFG_MASK read-back");
        if (core) small_decode();
      end

      // At each step of an APB-to-core transfer, then a decode
      for (int k = 0; k < 3; k++) begin
        bit core, apb;
        core = (k != 1);
        apb = (k != 0);
        say($sformatf("%s reset at each cycle of a transfer", kinds[k]));
        for (int step = 0; step < 14; step++) begin
          real delay;
          delay = (step < 6) ? real'(step) * pclk_period_ns : pclk_period_ns + real'(step - 6) * period_ns;
          reset_during_transfer(core, apb, delay);
          small_decode();
        end
      end
    endtask

    static task automatic test_regs();
      logic [31:0] status, value;
      logic [31:0] unmapped [6];
      logic [11:0] read_only [6];

      // Identity and reset values
      say("identity and reset values");
      reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
      reg_expect(12'h003, ID_VALUE, 32'hFFFF_FFFF, "ID with address bits [1:0] set");
      reg_expect(REG_PWR_STATUS, 32'h44, 32'h77, "PWR_STATUS after reset");
      reg_expect(REG_ERR_STATUS, 32'h0, 32'hFFFF_FFFF, "ERR_STATUS after reset");
      reg_expect(REG_PART_STATUS, 32'h0, 32'hFFFF_FFFF, "PART_STATUS after reset");
      reg_expect(REG_CFG_MASK, 32'h0, 32'hFFFF_FFFF, "CFG_MASK after reset");
      reg_expect(REG_CFG_ADDR, 32'h0, 32'hFFFF_FFFF, "CFG_ADDR after reset");
      reg_expect(REG_BIST_STATUS, 32'h0, 32'hFFFF_FFFF, "BIST_STATUS after reset");
      for (int p = 0; p < 8; p++) reg_expect(REG_TILE_DESC + 12'(4 * p), 32'h0, 32'hFFFF_FFFF, "TILE_DESC after reset");
      wait_pwr(PWR_OFF, 4 * MIN_OFF_CYCLES);
      reg_expect(REG_PWR_STATUS, 32'h40, 32'h77, "PWR_STATUS when off");

      // Read/write registers
      say("read/write registers");
      for (int p = 0; p < 8; p++) begin
        value = $urandom;
        reg_write(REG_TILE_DESC + 12'(4 * p), value);
        reg_expect(REG_TILE_DESC + 12'(4 * p), value, TILE_DESC_MASK, "TILE_DESC read-back");
      end
      reg_write(REG_TILE_DESC, 32'hFFFF_FFFF);
      reg_expect(REG_TILE_DESC, TILE_DESC_MASK, 32'hFFFF_FFFF, "TILE_DESC unused bits");
      reg_expect(REG_PART_STATUS, 32'hFF00_0000, 32'hFFFF_FFFF, "descriptors marked written");
      reg_write(REG_CFG_MASK, 32'hFFFF_FFA5);
      reg_expect(REG_CFG_MASK, 32'hA5, 32'hFFFF_FFFF, "CFG_MASK read-back");
      reg_write(REG_CFG_ADDR, 32'hFFFF_F2C7);
      reg_expect(REG_CFG_ADDR, 32'h2C7, 32'hFFFF_FFFF, "CFG_ADDR read-back");

      // Read-only and unmapped addresses
      say("read-only and unmapped addresses");
      read_only[0] = REG_ID;
      read_only[1] = REG_PWR_STATUS;
      read_only[2] = REG_PART_STATUS;
      read_only[3] = REG_BIST_STATUS;
      read_only[4] = REG_BIST_FAIL0;
      read_only[5] = REG_BIST_FAIL1;
      for (int i = 0; i < 6; i++) reg_write(read_only[i], 32'hFFFF_FFFF, 1'b1);
      reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
      reg_expect(REG_PWR_STATUS, 32'h40, 32'h77, "PWR_STATUS after a write");
      reg_expect(REG_PART_STATUS, 32'hFF00_0000, 32'hFFFF_FFFF, "PART_STATUS after a write");
      reg_expect(REG_BIST_STATUS, 32'h0, 32'hFFFF_FFFF, "BIST_STATUS after a write");
      unmapped[0] = 32'h004;
      unmapped[1] = 32'h03C;
      unmapped[2] = 32'h068;
      unmapped[3] = 32'h08C;
      unmapped[4] = 32'h0B0;
      unmapped[5] = 32'hFFC;
      for (int i = 0; i < 6; i++) begin
        reg_write(unmapped[i][11:0], 32'hFFFF_FFFF, 1'b1);
        reg_read(unmapped[i][11:0], value, 1'b1);
      end
      reg_expect(REG_ERR_STATUS, 32'h0, 32'hFFFF_FFFF, "ERR_STATUS after refused plain accesses");

      // ERR_STATUS collects refusals and clears by writing ones
      say("ERR_STATUS bits");
      reg_write(REG_SEG_START, 32'h01, 1'b1);
      reg_write(REG_PWR_CTRL, 32'h2, 1'b1);
      reg_write(REG_CFG_MASK, 32'h11);
      reg_write(REG_CFG_ADDR, {22'h0, LOC_GAIN_LO});
      reg_write(REG_CFG_DATA, 32'h4040_4040, 1'b1);
      reg_expect(REG_CFG_ADDR, {22'h0, LOC_GAIN_LO}, 32'h3FF, "CFG_ADDR after a refused write");
      reg_write(REG_CTX_READY, 32'h01, 1'b1);
      reg_expect(REG_ERR_STATUS, 32'h27, 32'hFFFF_FFFF, "ERR_STATUS after four refusals");
      reg_write(REG_ERR_STATUS, 32'h0);
      reg_expect(REG_ERR_STATUS, 32'h27, 32'hFFFF_FFFF, "ERR_STATUS after writing zero");
      reg_write(REG_ERR_STATUS, 32'h2);
      reg_expect(REG_ERR_STATUS, 32'h25, 32'hFFFF_FFFF, "ERR_STATUS after clearing bit 1");
      reg_write(REG_ERR_STATUS, 32'hFFFF_FFFF);
      reg_expect(REG_ERR_STATUS, 32'h0, 32'hFFFF_FFFF, "ERR_STATUS after clearing all");

      // CFG_ADDR increments after each accepted CFG_DATA
      say("CFG_ADDR auto-increment");
      reg_write(REG_CFG_MASK, 32'h01);
      reg_write(REG_CFG_ADDR, 32'h00A);
      reg_write(REG_CFG_DATA, 32'h0);
      reg_write(REG_CFG_DATA, 32'h0);
      reg_expect(REG_CFG_ADDR, 32'h00C, 32'h3FF, "CFG_ADDR after two writes");
      reg_write(REG_CFG_MASK, 32'h00);
      reg_write(REG_CFG_ADDR, {22'h0, LOC_WEIGHTS});
      reg_refused(REG_CFG_DATA, 32'h0, ERR_CFG, "weights write with an empty mask");
      reg_expect(REG_CFG_ADDR, {22'h0, LOC_WEIGHTS}, 32'h3FF, "CFG_ADDR after a refused weights write");

      // Segment start rules
      load_case("small");
      load_tables(8'h0F);
      say("segment start rules");
      begin
        logic [31:0] edge_west, inner, edge_east;
        edge_west = 32'h0001_4004;
        inner = 32'h0000_4004;
        edge_east = 32'h0002_0804;
        reg_write(REG_TILE_DESC + 12'h0, edge_west);
        reg_write(REG_TILE_DESC + 12'h4, inner);
        reg_write(REG_TILE_DESC + 12'h8, inner);
        reg_write(REG_TILE_DESC + 12'hC, edge_east);
        reg_refused(REG_SEG_START, 32'h05, ERR_SEG, "non-contiguous mask");
        reg_refused(REG_SEG_START, 32'h06, ERR_SEG, "lowest member without west flag");
        reg_refused(REG_SEG_START, 32'h03, ERR_SEG, "highest member without east flag");
        reg_refused(REG_SEG_START, 32'h1F, ERR_SEG, "member that is off");
        reg_write(REG_TILE_DESC + 12'h4, 32'h0000_2004);
        reg_refused(REG_SEG_START, 32'h0F, ERR_SEG, "narrow member with an east neighbor");
        reg_write(REG_TILE_DESC + 12'h4, 32'h0000_4005);
        reg_refused(REG_SEG_START, 32'h0F, ERR_SEG, "members with different rows");
        reg_write(REG_TILE_DESC + 12'h4, 32'h0002_4004);
        reg_refused(REG_SEG_START, 32'h0F, ERR_SEG, "inner link with an east flag");
        reg_write(REG_TILE_DESC + 12'h4, inner);
        reg_write(REG_TILE_DESC + 12'h8, 32'h0001_4004);
        reg_refused(REG_SEG_START, 32'h0F, ERR_SEG, "inner link with a west flag");
        reg_expect(REG_PART_STATUS, 32'hFF00_000F, 32'hFFFF_FFFF, "PART_STATUS after refused starts");
      end

      // Non-anchor pass waits for CTX_READY
      say("non-anchor pass held until CTX_READY");
      hold_ctx = 1'b1;
      early_nonanchor = 1'b1;
      fork
        run_case();
        begin
          int held;
          wait (seg_active[0] || failed);
          wait (lat_idx[0] >= anchor_hi[0][0] || failed);
          held = cycle;
          repeat (600) @(posedge clk);
          if (lat_idx[0] != anchor_hi[0][0]) fail("non-anchor pass decoded without CTX_READY");
          reg_read(REG_PART_STATUS, status);
          if (status[16] || !status[8]) fail($sformatf("PART_STATUS 0x%08h while waiting for CTX_READY", status));
          say($sformatf("held %0d cycles, PART_STATUS 0x%08h", cycle - held, status));
          hold_ctx = 1'b0;
        end
      join
      early_nonanchor = 1'b0;
      say("segment start without a new descriptor");
      reg_refused(REG_SEG_START, 32'h01, ERR_SEG, "start without a new descriptor");

      // Refusals inside a running segment on all partitions
      say("writes refused while partitions 0 to 7 decode");
      load_case("small8");
      hold_ctx = 1'b1;
      fork
        run_case();
        begin
          wait (seg_active[0] || failed);
          reg_refused(REG_PWR_CTRL, 32'h2, ERR_PWR, "power-down while 4 to 7 are in a segment");
          reg_expect(REG_PWR_STATUS, 32'h33, 32'h77, "still on");
          reg_refused(REG_BIST_CTRL, 32'h1, ERR_BIST, "BIST start in a segment");
          reg_refused(REG_SEG_START, 32'hFF, ERR_SEG, "start of a running segment");
          reg_write(REG_CFG_MASK, 32'h80);
          reg_write(REG_CFG_ADDR, {22'h0, LOC_GAIN_LO});
          reg_refused(REG_CFG_DATA, 32'h4040_4040, ERR_CFG, "gain write in a segment");
          reg_expect(REG_CFG_ADDR, {22'h0, LOC_GAIN_LO}, 32'h3FF, "CFG_ADDR after the refused gain write");
          hold_ctx = 1'b0;
          wait (ctx_written[7] || failed);
          reg_write(REG_CFG_MASK, 32'h80);
          reg_write(REG_CFG_ADDR, {22'h0, LOC_WEIGHTS});
          reg_refused(REG_CFG_DATA, 32'h0, ERR_CFG, "weights write after CTX_READY");
          reg_expect(REG_CFG_ADDR, {22'h0, LOC_WEIGHTS}, 32'h3FF, "CFG_ADDR after the refused weights write");
          wait (lat_idx[7] >= anchor_hi[7][0] + 8 || failed);
          reg_refused(REG_CTX_READY, 32'h80, ERR_CTX, "CTX_READY in the non-anchor pass");
        end
      join

      // A finished partition keeps serving its neighbor's gathers
      say("gathers served after a partition's own pass is done");
      nonanchor_delay[0] = 2000;
      fork
        run_case();
        begin
          wait (seg_released[0] || failed);
          for (int l = 1; l < 8; l++) wait (lat_idx[l] >= step_hi[l][0] || failed);
          repeat (50) @(posedge clk);
          if (lat_idx[0] != anchor_hi[0][0]) fail("lane 0 began its non-anchor pass before it was offered");
          reg_read(REG_PART_STATUS, status);
          if (status[15:8] != 8'hFF) fail($sformatf("segment left before lane 0 finished: PART_STATUS 0x%08h", status));
        end
      join
      nonanchor_delay[0] = 0;

      // Link rules on every inner link, tables loaded and partitions on
      say("link rules on links 0 to 6");
      for (int p = 0; p < 7; p++) begin
        logic [11:0] low, high;
        logic [31:0] mask;
        low = REG_TILE_DESC + 12'(4 * p);
        high = REG_TILE_DESC + 12'(4 * (p + 1));
        mask = 32'h3 << p;
        reg_write(low, 32'h0001_4004);
        reg_write(high, 32'h0003_0804);
        reg_refused(REG_SEG_START, mask, ERR_SEG, $sformatf("link %0d with a west flag above", p));
        reg_write(high, 32'h0002_0805);
        reg_refused(REG_SEG_START, mask, ERR_SEG, $sformatf("link %0d with different rows", p));
        reg_write(high, 32'h0002_0804);
        reg_write(low, 32'h0003_4004);
        reg_refused(REG_SEG_START, mask, ERR_SEG, $sformatf("link %0d with an east flag below", p));
        reg_write(low, 32'h0001_2004);
        reg_refused(REG_SEG_START, mask, ERR_SEG, $sformatf("link %0d with a narrow member below", p));
      end
      reg_expect(REG_PART_STATUS, 32'h0, 32'hFF00, "no segment after the refused link starts");
    endtask

  endclass

  // ---------------------------------------------------------------------------
  // Main

  initial begin
    real limit_us;
    $timeformat(-9, 0, " ns", 0);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
    void'($value$plusargs("reset_lag=%d", reset_lag_allowed));
    void'($value$plusargs("iso_lag=%d", iso_lag_allowed));
    void'($urandom(seed));
    pclk_period_ns = 10.03;
    reset_min_ns = (32.0 * period_ns > 8.0 * pclk_period_ns) ? 32.0 * period_ns : 8.0 * pclk_period_ns;
    for (int l = 0; l < 8; l++) begin
      junk[l] = 1'b0;
      prm_count[l] = 0;
      bs_count[l] = 0;
      lat_count[l] = 0;
      nonanchor_delay[l] = 0;
      pause_left[l] = 0;
      for (int i = 0; i < DEPTH; i++) prm_pause[l][i] = 0;
      cur_step[l] = 0;
      table_case[l] = "";
      prm_limit[l] = 0;
      bs_limit[l] = 0;
      prm_idx[l] = 0;
      bs_idx[l] = 0;
      lat_idx[l] = 0;
      lat_pending[l] = 1'b0;
      prm_junk_on[l] = 1'b0;
      bs_junk_on[l] = 1'b0;
      stall_left[l] = 0;
      lat_hold_at[l] = -1;
      ctx_issued[l] = 1'b0;
      ctx_written[l] = 1'b0;
      seg_active[l] = 1'b0;
      seg_released[l] = 1'b0;
      seg_mask[l] = '0;
      release_wait[l] = 1'b0;
      release_at[l] = 0;
    end
    for (int s = 0; s < MAX_STEPS; s++)
      for (int l = 0; l < 8; l++) begin
        anchor_lo[l][s] = 0;
        anchor_hi[l][s] = 0;
        step_hi[l][s] = 0;
      end

    case (test_name)
      "workload":     limit_us = 300.0;
      "power":        limit_us = 300.0;
      "reset_min":    limit_us = 1500.0;
      default:        limit_us = 600.0;
    endcase
    sequences::say($sformatf("clk %0.3f ns, pclk %0.3f ns, seed %0d", period_ns, pclk_period_ns, seed));

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(3.3);
        forever begin
          #(pclk_period_ns / 2.0);
          // Hold pclk low for a placed write
          if (!pclk && $realtime < pclk_hold_ns) #(pclk_hold_ns - $realtime);
          pclk = ~pclk;
        end
      end
      begin
        #(limit_us * 1000.0);
        sequences::fail($sformatf("watchdog: run not finished after %0.0f us", limit_us));
      end
    join_none

    sequences::bench_init();
    case (test_name)
      "workload":     sequences::test_workload();
      "iso":          sequences::test_iso();
      "backpressure": sequences::test_backpressure();
      "escapes":      sequences::test_escapes();
      "edges":        sequences::test_edges();
      "power":        sequences::test_power();
      "bist":         sequences::test_bist();
      "resets":       sequences::test_resets();
      "reset_min":    sequences::test_reset_min();
      "regs":         sequences::test_regs();
      "pauses":       sequences::test_pauses();
      default:        sequences::fail({"unknown test ", test_name});
    endcase

    repeat (20) @(posedge clk);
    if (!failed) begin
      sequences::say($sformatf("%0d latents checked, %0d APB accesses, longest %0.1f ns, %0d cycles", latents_checked, apb_accesses,
                    apb_longest_ns, cycle));
      if (latency_cases > 0)
        sequences::say($sformatf("largest latency %0d cycles over %0d decodes, lane %0d, %s", latency_max, latency_cases,
                      latency_lane, latency_where));
      if (reset_lag_max > 0 || iso_lag_max > 0)
        sequences::say($sformatf("ports quiet %0d cycles into a core reset, %0d cycles after sw_en fell", reset_lag_max, iso_lag_max));
      if (port_close_lead >= 0)
        sequences::say($sformatf("lanes 4 to 7 closed at least %0d cycles before sw_en fell at every power-down", port_close_lead));
      if (off_min >= 0)
        sequences::say($sformatf("sw_en low at least %0d cycles after each fall (%0d allowed), rose at least %0d cycles after the edge that first sampled sw_ack low (%0d allowed)",
                      off_min, MIN_OFF_CYCLES, ack_lag_min, ACK_TO_UP_CYCLES));
      if (first_open_cycle.size() > 0) begin
        string list;
        list = "";
        foreach (first_open_cycle[i])
          list = {list, (i > 0) ? " " : "", (first_open_cycle[i] < 0) ? "-" : $sformatf("%0d", first_open_cycle[i])};
        sequences::say($sformatf("lanes 4 to 7 first active after each power-up, in cycles from the edge that first sampled sw_ack high (%0d at the earliest, - if never): %s",
                      UP_OPEN_CYCLE, list));
      end
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
