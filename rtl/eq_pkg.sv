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

  // pipeline depth of the multiply, from the copy-A read address to Y
  localparam int D_BINMUL = (PAR == 8) ? 3 : 4;

  // pipeline depth of the inverse transform, from Y step 0 to y[0..95]
  localparam int D_IFFT = (PAR == 8) ? 18 : 32;

  // pipeline depth of the MLSE, from y[0..95] to the first east beat
  localparam int D_MLSE = (PAR == 8) ? 24 : 44;

  // pipeline depth of the updater, from Ee step 0 to the spectrum read, the copy-B read and the write
  localparam int D_SR_READ = (PAR == 8) ? 0 : 1;
  localparam int D_CB_READ = 2 + S;
  localparam int D_CWRITE = 6 + S;

  // Padding that keeps the write phases of the coefficient store, so the
  // depths above and these pads add up to whole periods
  localparam int PAD_Y = (PAR == 8) ? 0 : 10;
  localparam int PAD_E = (PAR == 8) ? 0 : 4;

  localparam int T_Y = T_CA_READ + D_BINMUL + PAD_Y;
  localparam int T_YOUT = T_Y + D_IFFT;
  localparam int T_EAST = T_YOUT + D_MLSE;
  localparam int T_PUPD = T_EAST + 3;
  localparam int T_EE = T_EAST + T_X + PAD_E;
  localparam int T_CB_READ = T_EE + D_CB_READ;
  localparam int T_CWRITE = T_EE + D_CWRITE;
  localparam int T_W64 = T_CWRITE + 8 * S;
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
