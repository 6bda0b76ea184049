package saloum_pkg;

  // size parameter, accepted 1 to 3
  localparam int LAGS_PER_PASS = 2;

  // geometry
  localparam int LANES = 8;
  localparam int SAMPLES = 16;
  localparam int MAX_LAG = 32;
  localparam int BLOCK_WORDS = 1024;
  localparam int BUFFER_DEPTH = 128;
  localparam int BANK_DEPTH = 256;
  localparam int PASSES = (MAX_LAG + LAGS_PER_PASS - 1) / LAGS_PER_PASS;

  // lag-product row
  localparam int MACS = LANES * LAGS_PER_PASS;
  localparam int LAG_WIDTH = 8 * MACS;
  localparam int ACC_WIDTH = 32;
  localparam int SUM_WIDTH = 48;
  localparam int DUMP_CYCLES = 2 * MACS;

  // partition interface latencies, counted at the partition's ports
  localparam int MAC_LATENCY = 4;
  localparam int DUMP_LATENCY = 5;

  // cdr
  localparam int PHASE_WIDTH = 24;
  localparam int MAX_EDGES = 4;

  // lane configuration word
  localparam int CFG_WIDTH = 56;
  localparam logic [7:0] THRESHOLD_RESET = 8'h80;
  localparam logic [3:0] KP_SHIFT_RESET = 4'd12;
  localparam logic [3:0] KI_SHIFT_RESET = 4'd6;
  localparam logic [15:0] UI_STEP_RESET = 16'h4000;
  localparam logic [23:0] NOMINAL_FREQ_RESET = 24'h000000;
  localparam logic [CFG_WIDTH-1:0] CFG_RESET = {NOMINAL_FREQ_RESET, UI_STEP_RESET, KI_SHIFT_RESET, KP_SHIFT_RESET, THRESHOLD_RESET};

  // scan
  localparam int LANE_SCAN_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS = 24;
  localparam int SCAN_WIDTH = LANES * LANE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // command and result opcodes
  localparam logic [3:0] OP_NOP = 4'h0;
  localparam logic [3:0] OP_CONFIG = 4'h1;
  localparam logic [3:0] OP_CAPTURE = 4'h2;
  localparam logic [3:0] OP_SEARCH = 4'h3;
  localparam logic [3:0] OP_CLEAR = 4'h4;
  localparam logic [3:0] OP_STATUS = 4'h5;
  localparam logic [3:0] OP_READ_COV = 4'h6;
  localparam logic [3:0] OP_READ_PEAKS = 4'h7;
  localparam logic [3:0] OP_READ_BLOCK = 4'h8;
  localparam logic [3:0] OP_READ_CONFIG = 4'h9;

endpackage
