// GEMV engine sizes

package gemv_pkg;

  // MAC lanes per partition: 24, 28, 32 or 40
  localparam int LANES = 32;

  // engine shape
  localparam int PARTITIONS = 8;
  localparam int ROWS = 32;
  localparam int CHANNELS = 256;
  localparam int SLOTS = 16;
  localparam int MAX_TOKENS = 8;

  // fill path
  localparam int FILL_QUEUE = 4;
  localparam int WEIGHT_BEATS = 1024;
  localparam int COLUMN_BEATS = 16;

  // datapath widths
  localparam int ACC_WIDTH = 20;
  localparam int TUSER_FILL = 17;

  // command opcodes and status kinds
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_STATUS = 8'h02;
  localparam logic [7:0] OP_MBIST = 8'h03;
  localparam logic [7:0] KIND_STATUS = 8'h01;
  localparam logic [7:0] KIND_MBIST = 8'h02;
  localparam logic [7:0] KIND_REJECTED = 8'h03;

  // register addresses
  localparam logic [7:0] REG_THRESHOLD = 8'h00;
  localparam logic [7:0] REG_CLEAR = 8'h01;
  localparam logic [14:0] THRESHOLD_RESET = 15'h7FFF;

  // top
  localparam int REQUEST_DEPTH = 32;
  localparam int REQUEST_INDEX = 5;
  localparam int TILE_QUEUE = 4;
  localparam int BANK_SETTLE = 8;
  localparam int BIST_SETTLE = 16;

endpackage
