// Vector unit configurations
package vu_pkg;

  // Full size
  localparam int FULL_LANES     = 12;
  localparam int FULL_DATA_W    = 32;

  // Reduced size for quick synthesis
  localparam int REDUCED_LANES  = 2;
  localparam int REDUCED_DATA_W = 8;

  // Fixed by the SRAM and the command FIFO
  localparam int RAM_W          = 32;
  localparam int RAM_AW         = 8;
  localparam int CMD_W          = 18;

  // Lane operations
  localparam logic [2:0] OP_LOAD  = 3'd0;
  localparam logic [2:0] OP_ADD   = 3'd1;
  localparam logic [2:0] OP_SUB   = 3'd2;
  localparam logic [2:0] OP_MAC   = 3'd3;
  localparam logic [2:0] OP_MAX   = 3'd4;
  localparam logic [2:0] OP_XOR   = 3'd5;
  localparam logic [2:0] OP_SHR   = 3'd6;
  localparam logic [2:0] OP_ACCRD = 3'd7;

  // Core commands carried by the FIFO
  localparam logic [1:0] CMD_LANE_EN     = 2'd0;
  localparam logic [1:0] CMD_SHIFT       = 2'd1;
  localparam logic [1:0] CMD_COUNT_CLEAR = 2'd2;

endpackage
