// Shared sizes and field positions

package trsv_pkg;

  // Lane sizes
  localparam int ROWS = 6;
  localparam int SLOTS = 6;
  localparam int ELEMENT_BITS = 32;
  localparam int WORD_BITS = ROWS * ELEMENT_BITS;
  localparam int ROW_BITS = 10;
  localparam int ROW_COUNT = 1024;
  localparam int READS_OUTSTANDING = 8;

  // Arithmetic pipeline depths, set by the FP units
  localparam int FMA_MUL_STAGES = 3;
  localparam int ADD_STAGES = 3;
  localparam int FMA_REDUCE_LATENCY = FMA_MUL_STAGES + SLOTS + 3 * ADD_STAGES;

  // Matrix beat fields
  localparam int BEAT_ROW_LSB = 192;
  localparam int BEAT_COL_LSB = 202;
  localparam int BEAT_RSIZE_LSB = 212;
  localparam int BEAT_DIAG = 215;
  localparam int BEAT_EOB = 216;
  localparam int BEAT_EOR = 217;
  localparam int BEAT_NOP = 218;

  // Index entry fields
  localparam int INDEX_COL_LSB = 0;
  localparam int INDEX_ROW_LSB = 10;
  localparam int INDEX_RSIZE_LSB = 20;
  localparam int INDEX_NCOLS_LSB = 23;
  localparam int INDEX_DIAG = 26;
  localparam int INDEX_EOR = 27;

  // Operation kinds of an FMA row
  localparam logic [1:0] OP_SUB = 2'd0;
  localparam logic [1:0] OP_ADD = 2'd1;
  localparam logic [1:0] OP_REDUCE = 2'd2;

  // Scan chains
  localparam int LANE_CHAINS = 8;
  localparam int TOP_CHAINS = 40;

endpackage
