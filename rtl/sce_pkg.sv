// Sizes and fixed latencies shared by the RTL and the testbench.
package sce_pkg;

  // SIZES
  localparam int LANES = 8;              // row lanes per slice
  localparam int SLICES = 4;
  localparam int BANKS = 8;              // column banks per slice, partial-output banks
  localparam int ROWS = 2048;
  localparam int SLICE_ROWS = 512;
  localparam int WORDS = 32;             // 64-bit words of a selection vector
  localparam int SLOTS = 16;             // selection slots
  localparam int ENTRIES = 16;           // program table
  localparam int LOAD_BEATS = 1024;
  localparam int SEL_BEATS = 8;
  localparam int POUT_BEATS = 256;

  // FIXED LATENCIES
  localparam int SLICE_LATENCY = 9;      // idx port to res port of one lane
  localparam int MASK_DEPTH = 4;         // words held by each compactor
  localparam int POUT_LATENCY = 3;       // pout_req to pout_valid
  localparam int START_DELAY = 2;        // last load beat taken to first pass start
  localparam int DRAIN_DELAY = 9;        // last write of the last pass to first egress beat valid
  localparam int RESET_MIN_CYCLES = 4;   // shortest rst_n pulse

  // PASS LATENCY OVER THE PORT BOUND, FULLY ACTIVE BATCH
  localparam int FILTER_PASS_LATENCY = 21;   // one column against an immediate, over 512 / LANES
  localparam int TWOCOL_PASS_LATENCY = 20;   // two columns, over 128
  localparam int PROJECT_PASS_LATENCY = 16;  // projection, over 256

  // CONFIG PACKET
  localparam logic [7:0] PACKET_PROGRAM = 8'hC5;

  // FILTER OPERATIONS
  localparam logic [3:0] OP_EQ = 4'd0;
  localparam logic [3:0] OP_NE = 4'd1;
  localparam logic [3:0] OP_LT = 4'd2;
  localparam logic [3:0] OP_LE = 4'd3;
  localparam logic [3:0] OP_GT = 4'd4;
  localparam logic [3:0] OP_GE = 4'd5;
  localparam logic [3:0] OP_LTU = 4'd6;
  localparam logic [3:0] OP_LEU = 4'd7;
  localparam logic [3:0] OP_GTU = 4'd8;
  localparam logic [3:0] OP_GEU = 4'd9;
  localparam logic [3:0] OP_PRED = 4'd10;
  localparam logic [3:0] OP_NPRED = 4'd11;

  // PROJECTION OPERATIONS
  localparam logic [3:0] OP_ADD = 4'd0;
  localparam logic [3:0] OP_SUB = 4'd1;
  localparam logic [3:0] OP_MIN = 4'd2;
  localparam logic [3:0] OP_MAX = 4'd3;
  localparam logic [3:0] OP_MINU = 4'd4;
  localparam logic [3:0] OP_MAXU = 4'd5;
  localparam logic [3:0] OP_SEL = 4'd6;

  // ACTIVE ROWS
  localparam logic [1:0] ACT_ALL = 2'd0;
  localparam logic [1:0] ACT_SET = 2'd1;
  localparam logic [1:0] ACT_CLEAR = 2'd2;

endpackage
