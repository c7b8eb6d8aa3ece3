// Shared codes and sizes of the connection context cache.
package ctx_pkg;

  // REQUEST OPERATIONS
  localparam logic [2:0] OP_READ_LOCK    = 3'd0;
  localparam logic [2:0] OP_READ         = 3'd1;
  localparam logic [2:0] OP_WRITE_UNLOCK = 3'd2;
  localparam logic [2:0] OP_UNLOCK       = 3'd3;
  localparam logic [2:0] OP_EVICT_UNLOCK = 3'd4;

  // RESPONSE STATUS
  localparam logic [1:0] ST_OK    = 2'd0;
  localparam logic [1:0] ST_BUSY  = 2'd1;
  localparam logic [1:0] ST_ERROR = 2'd2;

  // STAGES AND RESPONSE DESTINATIONS
  localparam logic [1:0] STAGE_RX  = 2'd0;
  localparam logic [1:0] STAGE_ACK = 2'd1;
  localparam logic [1:0] STAGE_TX  = 2'd2;
  localparam logic [1:0] STAGE_CMD = 2'd3;
  localparam logic [2:0] DEST_WRITEBACK = 3'd4;

  // MISS PATH MESSAGES
  localparam logic [1:0] MISS_NONE  = 2'd0;
  localparam logic [1:0] MISS_FETCH = 2'd1;
  localparam logic [1:0] MISS_MERGE = 2'd2;

  // SIZES
  localparam int BANKS = 8;
  localparam int STAGES = 4;
  localparam int HANDLE_BITS = 20;
  localparam int BEAT_BITS = 128;
  localparam int SETS = 64;
  localparam int WAYS = 4;
  localparam int TAG_BITS = 11;
  localparam int BANK_QUEUE_DEPTH = 4;
  localparam int RSP_HOLD_DEPTH = 2;
  localparam int MISS_ENTRIES_PER_BANK = 2;
  localparam int MERGE_SLOTS = 4;
  localparam int WRITEBACK_ENTRIES = 2;
  localparam int SCAN_CHAINS_BANK = 4;
  localparam int SCAN_CHAINS_TOP = 11;
  localparam int BANK_RESPONSE_BEATS = 8;
  localparam int WRITEBACK_CREDIT_HOLD = 64;    // cycles a bank keeps an unused writeback credit

endpackage
