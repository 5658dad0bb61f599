// Tile parameters
package spt_pkg;

  // Sizes
  localparam int LANES = 6;
  localparam int A_DEPTH = 10;
  localparam int B_DEPTH = 8;
  localparam int DELIVERY_DEPTH = 10;
  localparam int BANKS = 16;
  localparam int WB_DEPTH = 6;

  // Lane FIFO entry: {terminator, value, key}
  localparam int KEY_W = 32;
  localparam int VALUE_W = 16;
  localparam int ENTRY_W = KEY_W + VALUE_W + 1;

  // Indirect request slot: {valid, op, index, data}
  localparam int OP_W = 3;
  localparam int INDEX_W = 16;
  localparam int SLOT_W = 1 + OP_W + INDEX_W + 32;

  // Indirect request operations
  localparam logic [OP_W-1:0] OP_READ = 3'd0;
  localparam logic [OP_W-1:0] OP_WRITE = 3'd1;
  localparam logic [OP_W-1:0] OP_ADD = 3'd2;
  localparam logic [OP_W-1:0] OP_MIN = 3'd3;
  localparam logic [OP_W-1:0] OP_MAX = 3'd4;
  localparam logic [OP_W-1:0] OP_TERM = 3'd5;

  // Lane result: {row count, accumulator}
  localparam int ACC_W = 40;
  localparam int A_ROWS_MAX = 65535;
  localparam int ROW_W = $clog2((A_ROWS_MAX + LANES - 1) / LANES);

  // NoC flits
  localparam int FLIT_W = 256;

endpackage
