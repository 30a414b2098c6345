// =============================================================================
// scu_pkg.sv          Shared widths and codes of the snoop interconnect
// =============================================================================

package scu_pkg;

  // Sizes
  localparam int ADDR_W      = 27;
  localparam int DATA_W      = 72;
  localparam int TAG_W       = 5;
  localparam int CORES       = 8;
  localparam int CLUSTER_CORES = 4;
  localparam int BUF_LINES   = 64;
  localparam int BUF_LINE_W  = 6;
  localparam int BEATS       = 4;

  // Request opcodes
  localparam logic [2:0] OP_READ_SHARED = 3'd0;
  localparam logic [2:0] OP_READ_UNIQUE = 3'd1;
  localparam logic [2:0] OP_UPGRADE     = 3'd2;
  localparam logic [2:0] OP_WRITEBACK   = 3'd3;
  localparam logic [2:0] OP_EVICT       = 3'd4;

  // Snoop opcodes
  localparam logic [1:0] SNP_SHARED     = 2'd0;
  localparam logic [1:0] SNP_UNIQUE     = 2'd1;
  localparam logic [1:0] SNP_INVALIDATE = 2'd2;

  // Snoop response status
  localparam logic [1:0] RSP_NO_DATA    = 2'd0;
  localparam logic [1:0] RSP_CLEAN_DATA = 2'd1;
  localparam logic [1:0] RSP_DIRTY_DATA = 2'd2;

  // Granted line states
  localparam logic [1:0] ST_I = 2'd0;
  localparam logic [1:0] ST_S = 2'd1;
  localparam logic [1:0] ST_E = 2'd2;
  localparam logic [1:0] ST_M = 2'd3;

endpackage
