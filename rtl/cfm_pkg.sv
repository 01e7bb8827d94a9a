package cfm_pkg;

  // sizes
  localparam int NUM_DEV      = 16;
  localparam int NUM_QUAD     = 4;
  localparam int QUAD_DEV     = 4;
  localparam int CAP_W        = 32;
  localparam int ADDR_W       = 28;
  localparam int REC_W        = ADDR_W + CAP_W;
  localparam int UP_W         = 4 + REC_W;

  // fail banks
  localparam int NUM_BANK     = 4;
  localparam int BANK_AW      = 9;
  localparam int BANK_DW      = 64;
  localparam int RING_ENTRIES = 128;
  localparam int RING_PTR_W   = 9;

  // skid and hold reserve
  localparam int SKID_DEPTH     = 12;
  localparam int HOLD_STAGES    = 5;
  localparam int HOLD_WORK      = 2;
  localparam int HOLD_REACT_W   = 4;
  localparam int HOLD_REACT_MAX = SKID_DEPTH - HOLD_STAGES - 1 - HOLD_WORK;
  localparam int HOLD_HIST      = HOLD_REACT_MAX + 1;

  // drain and credits
  localparam int DRAIN_WAIT   = 4;
  localparam int CREDITS      = 8;
  localparam int CREDIT_W     = 4;

  // upload fifo
  localparam int FIFO_AW      = 9;
  localparam int FIFO_PTR_W   = FIFO_AW + 1;

  // region gate
  localparam int GATE_LINGER  = 8;
  localparam int RESET_SETTLE = 8;

  // scan
  localparam int QUAD_CHAINS  = 6;
  localparam int TOP_CHAINS   = 6;
  localparam int SCAN_CHAINS  = TOP_CHAINS + NUM_QUAD * QUAD_CHAINS;

  // register map
  localparam int REG_AW             = 12;
  localparam logic [31:0] ID_VALUE  = 32'h4346_4d02;

endpackage
