// ----------------------------------------------------------------------
// mhe_pkg.sv    Shared sizes, timing and types of the hash engine
// ----------------------------------------------------------------------

package mhe_pkg;

  // ====================================================================
  // Sizing
  // ====================================================================

  parameter int LANES        = 4;
  parameter int ROUNDS       = 14;
  parameter int FIELD_BITS   = 31;
  parameter int DIGEST_BITS  = 128;
  parameter int CTX_BITS     = 64;

  parameter logic [30:0] P   = 31'd2013265921;

  // ====================================================================
  // Lane frame
  // ====================================================================

  // 43 operations per column and round, eight column slots per lane
  parameter int OPS_PER_ROUND = 43;
  parameter int SLOTS         = 8;
  parameter int FRAME         = OPS_PER_ROUND * SLOTS;
  parameter int LANE_OFFSET   = 8;

  // Context bursts, counted from the cycle in which a lane sees start
  parameter int CTX_RD_FIRST  = 1;
  parameter int CTX_WR_FIRST  = FRAME + 3;

  // First cycle after a lane's start at which the linear layer may read
  // the results of the group that ran in the frame before
  parameter int RESULT_READY  = CTX_WR_FIRST - FRAME + SLOTS;

  // ====================================================================
  // Registers of the ring
  // ====================================================================

  parameter logic [1:0] REG_CONTROL = 2'd0;
  parameter logic [1:0] REG_CONFIG  = 2'd1;
  parameter logic [1:0] REG_STATUS  = 2'd2;
  parameter logic [1:0] REG_INFO    = 2'd3;

  parameter logic [15:0] VERSION    = 16'h0100;
  parameter logic [3:0]  SIZE_RESET = 4'd8;

  // ====================================================================
  // Linear layer operations
  // ====================================================================

  typedef enum logic [1:0] {
    OP_FIRST  = 2'd0,
    OP_MIDDLE = 2'd1,
    OP_LAST   = 2'd2,
    OP_ROOT   = 2'd3
  } lin_kind_e;

  parameter int TAG_BITS = 12;

  typedef struct packed {
    lin_kind_e             kind;
    logic [5:0]            ctx_base;
    logic [3:0]            round;
    logic                  from_leaf;
    logic                  src_bank;
    logic [7:0]            src_addr;
    logic                  dst_bank;
    logic [7:0]            dst_addr;
    logic [TAG_BITS-1:0]   tag;
  } lin_op_t;

endpackage
