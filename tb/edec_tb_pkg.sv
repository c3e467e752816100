// Linaria-EDEC testbench constants
package edec_tb_pkg;

  // APB register map
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_PWR_CTRL    = 12'h010;
  localparam logic [11:0] REG_PWR_STATUS  = 12'h014;
  localparam logic [11:0] REG_ERR_STATUS  = 12'h018;
  localparam logic [11:0] REG_PART_STATUS = 12'h020;
  localparam logic [11:0] REG_TILE_DESC   = 12'h040;
  localparam logic [11:0] REG_SEG_START   = 12'h060;
  localparam logic [11:0] REG_CTX_READY   = 12'h064;
  localparam logic [11:0] REG_CFG_MASK    = 12'h080;
  localparam logic [11:0] REG_CFG_ADDR    = 12'h084;
  localparam logic [11:0] REG_CFG_DATA    = 12'h088;
  localparam logic [11:0] REG_BIST_CTRL   = 12'h0A0;
  localparam logic [11:0] REG_BIST_STATUS = 12'h0A4;
  localparam logic [11:0] REG_BIST_FAIL0  = 12'h0A8;
  localparam logic [11:0] REG_BIST_FAIL1  = 12'h0AC;

  localparam logic [31:0] ID_VALUE = 32'h4544_4301;

  // Parameter-bus local addresses
  localparam logic [9:0] LOC_CDF_STAGE = 10'h000;
  localparam logic [9:0] LOC_CDF_WRITE = 10'h008;
  localparam logic [9:0] LOC_CDF_DONE  = 10'h009;
  localparam logic [9:0] LOC_GAIN_LO   = 10'h010;
  localparam logic [9:0] LOC_WEIGHTS   = 10'h100;

  // Power states
  localparam int PWR_OFF       = 0;
  localparam int PWR_UP_WAIT   = 1;
  localparam int PWR_UP_RESET  = 2;
  localparam int PWR_ON        = 3;
  localparam int PWR_DOWN_WAIT = 4;

  // ERR_STATUS bits
  localparam int ERR_SEG       = 0;
  localparam int ERR_PWR       = 1;
  localparam int ERR_CFG       = 2;
  localparam int ERR_BIST      = 3;
  localparam int ERR_TIMEOUT   = 4;
  localparam int ERR_CTX       = 5;

  // Timing figures of the power sequence, in clk edges. After a fall of sw_en the state
  // reaches OFF at the 1,024th edge at the earliest, and never sooner than two edges after
  // the first edge that samples sw_ack low. sw_en then rises four edges after OFF at the
  // earliest, so it stays low for at least 1,028 cycles.
  localparam int DOWN_WAIT_CYCLES = 1024;
  localparam int ACK_TO_OFF_CYCLES = 2;
  localparam int OFF_TO_UP_CYCLES = 4;
  localparam int MIN_OFF_CYCLES   = DOWN_WAIT_CYCLES + OFF_TO_UP_CYCLES;
  localparam int ACK_TO_UP_CYCLES = ACK_TO_OFF_CYCLES + OFF_TO_UP_CYCLES;
  localparam int UP_RESET_CYCLES  = 16;
  localparam int ACK_TIMEOUT      = 16384;

  // Latest rise of sw_ack after a fall of sw_en that withdrew a power-up, at the pins
  localparam real LATE_ACK_LIMIT_NS = 1000.0;

  // First cycle in which lanes 4 to 7 may be active after a power-up, counted from
  // the clk edge that first samples sw_ack high. The second synchronizer flop and
  // the state register take one edge each, then UP_RESET runs its cycles.
  localparam int UP_OPEN_CYCLE    = 2 + UP_RESET_CYCLES;

  // Bits that a TILE_DESC write keeps
  localparam logic [31:0] TILE_DESC_MASK = 32'h0007_7F3F;

  // Latency bound, west edge to east edge
  localparam int LATENCY_BOUND = 21;

  // Earliest start of a pass, in cycles after the clk cycle that holds the end of
  // the SEG_START or CTX_READY write's setup phase, or after the cycle of the
  // segment's last anchor latent
  localparam int SEG_START_CYCLES       = 7;
  localparam int CTX_READY_CYCLES       = 8;
  localparam int NONANCHOR_START_CYCLES = 3;

  // Latency of a word that waited for the start of its pass
  localparam int WAITED_ANCHOR_CYCLES    = 17;
  localparam int WAITED_NONANCHOR_CYCLES = 20;

  // March C- makes ten accesses to each of the 256 words of an anchor bank, once
  // for each background, and a single-port SRAM takes one access a cycle
  localparam int BIST_MIN_CYCLES = 2 * 10 * 256;

endpackage
