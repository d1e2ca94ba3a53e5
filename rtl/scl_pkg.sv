// Shared sizes, beat codes and register offsets of the static color limiter.
package scl_pkg;

  // SIZING
  localparam int SEGMENTS = 4;                 // curve segments per emitter, 4 to 16
  localparam int EMITTERS = 4;                 // W, R, G, B
  localparam int STRIPES = 4;
  localparam int BANKS = 8;
  localparam int BANK_WORDS = 128;
  localparam int HALF_WORDS = 64;
  localparam int MAX_WIDTH = 1920;
  localparam int MAX_CELLS = MAX_WIDTH / 4;
  localparam int MAX_LINES = 4320;
  localparam int PIXEL_LATENCY = 13;           // vi to vo, cycles
  localparam int PORT_BUFFER = 16;             // stripe port receive buffer, entries
  localparam int PORT_CREDITS = 16;            // credits a sender starts with
  localparam int SCAN_CHAINS_STRIPE = 8;
  localparam int SCAN_CHAINS_TOP = 40;

  // WIDTHS
  localparam int CHANNEL_BITS = 12;
  localparam int COUNTER_BITS = 16;
  localparam int STRESS_BITS = 10;
  localparam int SUM_BITS = 12;
  localparam int ROW_BITS = 12;
  localparam int WIDTH_BITS = 11;
  localparam int LINE_BITS = 13;
  localparam int ADDR_BITS = 40;

  // STRIPE PORT KINDS
  localparam logic [1:0] KIND_CELL = 2'd0;
  localparam logic [1:0] KIND_REG = 2'd1;
  localparam logic [1:0] KIND_CTRL = 2'd2;     // down
  localparam logic [1:0] KIND_EVENT = 2'd2;    // up

  // CONTROL BEATS, DOWN
  localparam logic [3:0] CTRL_LOAD_START = 4'd1;
  localparam logic [3:0] CTRL_LOAD_END = 4'd2;
  localparam logic [3:0] CTRL_WB_GRANT = 4'd3;
  localparam logic [3:0] CTRL_COMMIT = 4'd4;
  localparam logic [3:0] CTRL_ENABLE = 4'd5;

  // EVENT BEATS, UP
  localparam logic [3:0] EV_SWAP = 4'd1;
  localparam logic [3:0] EV_COMMIT_DONE = 4'd2;
  localparam logic [3:0] EV_UNDERRUN = 4'd3;

  // TOP REGISTERS, WORD OFFSETS
  localparam logic [7:0] REG_CTRL = 8'd0;
  localparam logic [7:0] REG_STATUS = 8'd1;
  localparam logic [7:0] REG_WIDTH = 8'd2;
  localparam logic [7:0] REG_LINES = 8'd3;
  localparam logic [7:0] REG_BASE_LO = 8'd4;
  localparam logic [7:0] REG_BASE_HI = 8'd5;
  localparam logic [7:0] REG_ROW_STRIDE = 8'd6;
  localparam logic [7:0] REG_STRIPE_STRIDE = 8'd7;
  localparam logic [7:0] REG_RD_STRIPE = 8'd8;
  localparam logic [7:0] REG_FRAME_COUNT = 8'd9;
  localparam logic [7:0] REG_ID = 8'd10;
  localparam logic [31:0] ID_VALUE = 32'h5343_4C01;

  // PARTITION REGISTERS, WORD OFFSETS
  localparam logic [7:0] PREG_CR = 8'd0;
  localparam logic [7:0] PREG_CG = 8'd1;
  localparam logic [7:0] PREG_CB = 8'd2;
  localparam logic [7:0] PREG_KR = 8'd3;
  localparam logic [7:0] PREG_KG = 8'd4;
  localparam logic [7:0] PREG_KB = 8'd5;
  localparam logic [7:0] PREG_THRESH = 8'd6;
  localparam logic [7:0] PREG_TOL = 8'd7;
  localparam logic [7:0] PREG_LEAK_W = 8'd8;
  localparam logic [7:0] PREG_PSTATUS = 8'd12;
  localparam logic [7:0] PREG_CURVE = 8'h40;   // + emitter*16 + segment

  // CHANNEL REGISTER STAGES PER STRIPE (top channel hops, stripe 0 is farthest west)
  function automatic int stripe_hops(input int stripe);
    case (stripe)
      0: return 3;
      1: return 2;
      2: return 2;
      default: return 1;
    endcase
  endfunction

endpackage
