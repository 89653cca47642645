// Shared sizes, codes and field positions of coriander-xcm
package xcm_pkg;

  // table geometry
  localparam int BANKS_PER_SIDE = 4;
  localparam int WAYS = 4;
  localparam int BUCKETS = 256;
  localparam int QUOT_BITS = 22;
  localparam int LINK_BITS = 10;

  // sizing parameter of the bank, 4 to 16
  localparam int QUEUE_DEPTH = 12;

  localparam int PENDING_SLOTS = 8;
  localparam int ROB_ENTRIES = 16;
  localparam int EXPIRY_DEPTH = 4;

  // timer wheel
  localparam int TIME_BITS = 14;
  localparam int BACKLOG_BITS = 12;

  // event and bank opcodes
  localparam logic [3:0] OP_LOOKUP = 4'h0;
  localparam logic [3:0] OP_INSERT = 4'h1;
  localparam logic [3:0] OP_UPDATE = 4'h2;
  localparam logic [3:0] OP_DELETE = 4'h3;
  localparam logic [3:0] OP_ARM = 4'h4;
  localparam logic [3:0] OP_DISARM = 4'h5;

  // response status
  localparam logic [3:0] ST_OK = 4'h0;
  localparam logic [3:0] ST_NOT_FOUND = 4'h1;
  localparam logic [3:0] ST_EXISTS = 4'h2;
  localparam logic [3:0] ST_FULL = 4'h3;
  localparam logic [3:0] ST_RANGE = 4'h4;
  localparam logic [3:0] ST_ILLEGAL = 4'hF;

  // bank answer status
  localparam logic [1:0] ANS_MISS = 2'd0;
  localparam logic [1:0] ANS_HIT = 2'd1;
  localparam logic [1:0] ANS_RESERVED = 2'd2;
  localparam logic [1:0] ANS_REFUSED = 2'd3;

  // lane argument and context widths
  localparam int ARG_BITS = 58;
  localparam int CTX_BITS = 29;
  localparam int SLICE_BITS = 44;

endpackage
