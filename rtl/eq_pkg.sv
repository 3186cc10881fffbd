// Slice parameters and schedule
package eq_pkg;

  // transform parallelism and period
  localparam int PAR = 4;
  localparam int S = 8 / PAR;
  localparam int P = 10 * S;
  localparam int PHIW = 5;

  // widths
  localparam int WX = 14;
  localparam int WEE = 16;
  localparam int WY = 16;
  localparam int WC = 23;
  localparam int WH = 18;
  localparam int WYO = 12;
  localparam int WP = 8;

  // schedule offsets from the first beat of a window
  localparam int T_KEEP = 8;
  localparam int T_X = (PAR == 8) ? 19 : 20;
  localparam int T_CA_READ = T_X + 2;
  localparam int T_Y = T_X + 5;
  localparam int T_YOUT = (PAR == 8) ? 42 : 52;
  localparam int T_EAST = (PAR == 8) ? 66 : 96;
  localparam int T_PUPD = T_EAST + 3;
  localparam int T_EE = T_EAST + T_X;
  localparam int T_CB_READ = T_EE + 2 + S;
  localparam int T_CWRITE = T_EE + 6 + S;
  localparam int T_W64 = (PAR == 8) ? 100 : 140;
  localparam int T_BUSY = T_W64;

  // packet slots in the period
  localparam int PHI_RB = 0;
  localparam int PHI_PL = 1;
  localparam int PHI_W64 = 0;

  // column order of every spectral stream
  localparam logic [2:0] COL_ORDER [8] = '{3'd0, 3'd4, 3'd1, 3'd7, 3'd2, 3'd6, 3'd3, 3'd5};

  // packet opcodes
  localparam logic [3:0] OP_STEP = 4'd1;
  localparam logic [3:0] OP_FREEZE = 4'd2;
  localparam logic [3:0] OP_OVERRIDE = 4'd3;
  localparam logic [3:0] OP_PRELOAD = 4'd4;
  localparam logic [3:0] OP_READBACK = 4'd5;

  // reset values
  localparam logic [3:0] STEP_RESET = 4'd15;

endpackage
