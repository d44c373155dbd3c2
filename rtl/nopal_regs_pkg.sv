package nopal_regs_pkg;

  // register addresses
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDR_FRAME_BLOCKS = 12'h014;
  localparam logic [11:0] ADDR_SIGMA2 = 12'h018;
  localparam logic [11:0] ADDR_DELTA = 12'h01C;
  localparam logic [11:0] ADDR_LLR_SCALE = 12'h020;
  localparam logic [11:0] ADDR_MU0 = 12'h024;
  localparam logic [11:0] ADDR_MU1 = 12'h028;
  localparam logic [11:0] ADDR_BLOCK_COUNT = 12'h02C;
  localparam logic [11:0] ADDR_LOOP_CYCLES = 12'h030;
  localparam logic [11:0] ADDR_PILOT0 = 12'h040;
  localparam logic [11:0] ADDR_PILOT1 = 12'h044;
  localparam logic [11:0] ADDR_PILOT2 = 12'h048;
  localparam logic [11:0] ADDR_PILOT3 = 12'h04C;

  // "NFDE"
  localparam logic [31:0] ID_VALUE = 32'h4E46_4445;

  // CTRL bits
  localparam int CTRL_RUN = 0;
  localparam int CTRL_REGION_ON = 1;
  localparam int CTRL_INIT = 2;

  // interrupt bits, also the event order
  localparam int IRQ_INPUT_ERROR = 0;
  localparam int IRQ_FRAME_ERROR = 1;
  localparam int IRQ_ACK_FALL = 2;
  localparam int IRQ_POWER_UP_DONE = 3;
  localparam int IRQ_POWER_DOWN_DONE = 4;
  localparam int IRQ_INIT_DONE = 5;

  // configuration words in transfer order; CTRL goes last so that RUN follows the rest
  localparam logic [3:0] CFG_FRAME_BLOCKS = 4'd0;
  localparam logic [3:0] CFG_SIGMA2 = 4'd1;
  localparam logic [3:0] CFG_DELTA = 4'd2;
  localparam logic [3:0] CFG_LLR_SCALE = 4'd3;
  localparam logic [3:0] CFG_PILOT0 = 4'd4;
  localparam logic [3:0] CFG_PILOT1 = 4'd5;
  localparam logic [3:0] CFG_PILOT2 = 4'd6;
  localparam logic [3:0] CFG_PILOT3 = 4'd7;
  localparam logic [3:0] CFG_CTRL = 4'd8;
  localparam int CFG_WORDS = 9;

endpackage
