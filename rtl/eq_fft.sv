// Forward 128-point real transform
module eq_fft #(
  parameter int WI = 6,
  // Leading beats of every window that are known to be zero: 0, or 2 for the error input
  parameter int ZERO_BEATS = 0
) (
  input  logic clk,
  input  logic rst,
  input  logic in_valid,
  input  logic [2:0] in_beat,
  input  logic [16*WI-1:0] in_data,
  input  logic in_keep,
  input  logic in_drop,
  output logic out_valid,
  output logic [2:0] out_step,
  output logic out_sub,
  output logic [eq_pkg::PAR*2*(WI+8)-1:0] out_data
);

  import eq_pkg::*;
  import eq_tables_pkg::*;

  // Widths: column 0 sums fit WI + 3 bits; |U|, |T| <= 8 sqrt(2) 2^(WI-1)
  // and |Z| <= 64 sqrt(2) 2^(WI-1) by the forward transform bounds.
  localparam int WO = WI + 8;
  localparam int WA = WI + 3;
  localparam int WU = WI + 4;
  localparam int WZ = WI + 7;
  localparam int UNITS = PAR / 2;
  localparam int STEPS = 8 * S;

  // Schedule. Z of step 0 leaves the column sums SPLIT_DELAY cycles before its
  // output; the beat transform reads step j sub-step u U_START + S j + u after
  // beat 0. The taps count cycles after the one following beat 7 (window offset
  // T_KEEP).
  localparam int SPLIT_DELAY = 2 * S + 3;
  localparam int Z_START = T_X - SPLIT_DELAY;
  localparam int U_START = Z_START - 5 - S;
  localparam int U_FIRST = T_KEEP - U_START;
  localparam int SUM_TAP = Z_START - 2 - T_KEEP;
  localparam int SPLIT_TAP = Z_START + S - T_KEEP;
  localparam int WORD0_TAP = SPLIT_TAP + 1;
  localparam int WORD0_SOURCE = (WORD0_TAP + T_KEEP - Z_START) / S;
  localparam int OUT_TAP = T_X - 1 - T_KEEP;
  localparam int LINE = OUT_TAP;

  // Name the bin pair that split unit i takes in slot sigma
  function automatic int pair_of(input int sigma, input int i);
    int group;
    int slot;
    group = sigma / (2 * S);
    slot = sigma % (2 * S);
    if (group == 0) begin
      return (slot % S) * UNITS + i;
    end
    if (S == 1) begin
      return 4 * slot + i;
    end
    case (slot)
      0: return i;
      1: return 4 + i;
      2: return 6 + i;
      default: return 2 + i;
    endcase
  endfunction

  // Kind of slot: 0 column 0, 1 column 4, 2 group with the high column in Z, 3 group one column later
  function automatic int kind_of(input int sigma);
    int group;
    int slot;
    group = sigma / (2 * S);
    slot = sigma % (2 * S);
    if (group == 0) begin
      return (slot < S) ? 0 : 1;
    end
    return (slot < S) ? 2 : 3;
  endfunction

  // Source of operand A (bin k) as register * 8 + lane; registers 0 Z, 1 ZP, 2 ZPP
  function automatic int a_source(input int sigma, input int i);
    int n;
    n = pair_of(sigma, i);
    case (kind_of(sigma))
      0: return 8 + ((n == 0) ? 4 : n);
      1: return 8 + n;
      2: return 8 + 7 - n;
      default: return 16 + 7 - n;
    endcase
  endfunction

  // Source of operand B (bin 64 - k)
  function automatic int b_source(input int sigma, input int i);
    int n;
    n = pair_of(sigma, i);
    case (kind_of(sigma))
      0: return 8 + ((n == 0) ? 4 : 8 - n);
      1: return 8 + 7 - n;
      2: return n;
      default: return 8 + n;
    endcase
  endfunction

  // Bin k of the low result
  function automatic int bin_of(input int sigma, input int i);
    int n;
    n = pair_of(sigma, i);
    case (kind_of(sigma))
      0: return (n == 0) ? 32 : 8 * n;
      1: return 4 + 8 * n;
      default: return int'(COL_ORDER[2 * (sigma / (2 * S))]) + 8 * (7 - n);
    endcase
  endfunction

  // Buffer word of the low and the high result as slot * 8 + lane
  function automatic int lo_dest(input int sigma, input int i);
    int n;
    n = pair_of(sigma, i);
    case (kind_of(sigma))
      0: return (n == 0) ? 4 : n;
      1: return 8 + n;
      default: return 7 - n;
    endcase
  endfunction

  function automatic int hi_dest(input int sigma, input int i);
    int n;
    n = pair_of(sigma, i);
    case (kind_of(sigma))
      0: return 8 - n;
      1: return 8 + 7 - n;
      default: return 8 + n;
    endcase
  endfunction

  // Bin 32 pairs with itself, so its high result is not written
  function automatic bit hi_used(input int sigma, input int i);
    return !(kind_of(sigma) == 0 && pair_of(sigma, i) == 0);
  endfunction

  logic go;
  logic [LINE:1] go_line;
  logic drain_run;
  logic [3:0] drain_index;
  logic drain_valid;
  logic [3:0] drain_item;
  logic [2:0] drain_step;
  logic [3:0] held_item;
  logic [3:0] twiddle_item [4];
  logic twiddle_valid [4];

  logic signed [WU-1:0] u_re [PAR];
  logic signed [WU-1:0] u_im [PAR];
  logic signed [WA-1:0] col0_re [8];
  logic signed [WA-1:0] col0_im [8];
  logic signed [13:0] coef_re [PAR];
  logic signed [13:0] coef_im [PAR];
  logic signed [WU-1:0] t_re [PAR];
  logic signed [WU-1:0] t_im [PAR];

  logic rsum_en;
  logic [8*2*WZ-1:0] rsum_out;
  logic z_load_sum;
  logic z_load;
  logic signed [WZ-1:0] zp_re [8];
  logic signed [WZ-1:0] zp_im [8];
  logic signed [WZ-1:0] zpp_re [8];
  logic signed [WZ-1:0] zpp_im [8];
  logic signed [WZ-1:0] zr [3][8];
  logic signed [WZ-1:0] zi [3][8];

  logic split_run;
  logic [3:0] split_index;
  logic split_valid;
  logic [3:0] split_slot;
  logic [3:0] result_slot;
  logic [3:0] product_slot;
  logic product_valid;
  logic result_valid;
  logic signed [WZ-1:0] a_re [UNITS];
  logic signed [WZ-1:0] a_im [UNITS];
  logic signed [WZ-1:0] b_re [UNITS];
  logic signed [WZ-1:0] b_im [UNITS];
  logic signed [13:0] g_re [UNITS];
  logic signed [13:0] g_im [UNITS];
  logic signed [WO-1:0] lo_re [UNITS];
  logic signed [WO-1:0] lo_im [UNITS];
  logic signed [WO-1:0] hi_re [UNITS];
  logic signed [WO-1:0] hi_im [UNITS];
  logic signed [WO-1:0] result_re [2][8];
  logic signed [WO-1:0] result_im [2][8];

  logic out_run;
  logic [3:0] out_index;
  logic out_due;
  logic [3:0] out_item;
  logic [2:0] out_column;
  logic out_half;

  // Start the drain in the cycle after beat 7, and the later stages only for a kept window
  always_ff @(posedge clk) begin
    if (rst) begin
      go <= 1'b0;
      go_line <= '0;
    end else begin
      go <= in_valid && (in_beat == 3'd7);
      go_line <= {go_line[LINE-1:1], go && in_keep};
    end
  end

  // Check that a kept window has its decision in the cycle after beat 7
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(in_keep && in_drop) && (!in_keep || go))
        else $error("eq_fft: keep outside the cycle after beat 7");
    end
  end

  // Count the drain: index S j + u is read from the beat transform in this cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_run <= 1'b0;
    end else if (drain_valid) begin
      drain_run <= (drain_item != 4'(STEPS - 1)) && (drain_run || in_keep);
    end
    drain_index <= drain_item + 4'd1;
  end

  assign drain_valid = go || drain_run;
  assign drain_item = go ? 4'(U_FIRST) : drain_index;
  assign drain_step = 3'(drain_item / 4'(S));

  // Form U of the drain index, which leaves two cycles later
  eq_fft_beats #(
    .WI(WI),
    .PAR(PAR),
    .ZERO_BEATS(ZERO_BEATS)
  ) u_beats (
    .clk(clk),
    .in_valid(in_valid),
    .in_beat(in_beat),
    .in_data(in_data),
    .read_column(COL_ORDER[drain_step]),
    .read_half((S == 2) && drain_item[0]),
    .u_re(u_re),
    .u_im(u_im),
    .sum_re(col0_re),
    .sum_im(col0_im)
  );

  // Follow the drain index down the twiddle pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      twiddle_valid <= '{default: 1'b0};
    end else begin
      twiddle_valid[0] <= drain_valid;
      for (int k = 1; k < 4; k++) begin
        twiddle_valid[k] <= twiddle_valid[k-1];
      end
    end
    twiddle_item[0] <= drain_item;
    for (int k = 1; k < 4; k++) begin
      twiddle_item[k] <= twiddle_item[k-1];
    end
  end

  assign held_item = twiddle_item[0];

  // Look up TW(m c) for the twiddle
  always_ff @(posedge clk) begin
    for (int l = 0; l < PAR; l++) begin
      int m;
      int c;
      logic [5:0] power;
      m = l * S + int'(held_item) % S;
      c = int'(COL_ORDER[3'(held_item / 4'(S))]);
      power = 6'(m * c);
      coef_re[l] <= TW_RE[power];
      coef_im[l] <= TW_IM[power];
    end
  end

  // Twiddle; lane 0 at PAR 8 is m = 0 and only delayed
  for (genvar l = 0; l < PAR; l++) begin : g_twiddle
    if (PAR == 8 && l == 0) begin : g_trivial
      logic signed [WU-1:0] hold_re;
      logic signed [WU-1:0] hold_im;
      always_ff @(posedge clk) begin
        hold_re <= u_re[l];
        hold_im <= u_im[l];
        t_re[l] <= hold_re;
        t_im[l] <= hold_im;
      end
    end else begin : g_multiply
      eq_fft_cmul #(
        .WX(WU),
        .WY(WU)
      ) u_cmul (
        .clk(clk),
        .x_re(u_re[l]),
        .x_im(u_im[l]),
        .w_re(coef_re[l]),
        .w_im(coef_im[l]),
        .y_re(t_re[l]),
        .y_im(t_im[l])
      );
    end
  end

  // Column DFT. At PAR 8 it takes a whole column a cycle. At PAR 4 sub-step 0
  // carries the even lanes m and sub-step 1 the odd ones, and column 0, whose
  // TW is 1, skips the twiddle: its even and odd lanes come from the beat
  // transform in the two cycles before column 4.
  if (S == 1) begin : g_sum_full
    logic [8*2*WU-1:0] rsum_in;

    assign rsum_en = 1'b1;
    always_comb begin
      for (int m = 0; m < 8; m++) begin
        rsum_in[m*2*WU +: WU] = t_re[m];
        rsum_in[m*2*WU+WU +: WU] = t_im[m];
      end
    end

    eq_rsum #(
      .WI(WU),
      .WO(WZ),
      .H(0)
    ) u_rsum (
      .clk(clk),
      .en(rsum_en),
      .v(rsum_in),
      .z(rsum_out)
    );
  end else begin : g_sum_half
    logic bypass;
    logic half_en;
    logic half_odd;
    logic [4*2*WU-1:0] half_in;

    // Register the feed controls a cycle ahead, so that they drive the wide input select from flops
    always_ff @(posedge clk) begin
      if (rst) begin
        bypass <= 1'b0;
        half_en <= 1'b0;
      end else begin
        bypass <= go_line[SUM_TAP-2] || go_line[SUM_TAP-1];
        half_en <= go_line[SUM_TAP-2] || go_line[SUM_TAP-1] || twiddle_valid[2];
      end
      half_odd <= go_line[SUM_TAP-1] || (!go_line[SUM_TAP-2] && twiddle_item[2][0]);
    end

    assign rsum_en = half_en && half_odd;
    always_comb begin
      for (int l = 0; l < 4; l++) begin
        if (bypass) begin
          half_in[l*2*WU +: WU] = WU'(col0_re[2*l+int'(half_odd)]);
          half_in[l*2*WU+WU +: WU] = WU'(col0_im[2*l+int'(half_odd)]);
        end else begin
          half_in[l*2*WU +: WU] = t_re[l];
          half_in[l*2*WU+WU +: WU] = t_im[l];
        end
      end
    end

    eq_fft_colsum #(
      .WI(WU),
      .WO(WZ)
    ) u_colsum (
      .clk(clk),
      .en(half_en),
      .odd(half_odd),
      .v(half_in),
      .z(rsum_out)
    );
  end

  // Keep the last two columns of Z. At PAR 4 no column follows step 7, so
  // shift once more before the last group's second half reads ZP and ZPP.
  always_ff @(posedge clk) begin
    z_load_sum <= rsum_en;
  end

  assign z_load = z_load_sum || (split_valid && split_slot == 4'(7 * S - 1));

  always_ff @(posedge clk) begin
    if (z_load) begin
      zp_re <= zr[0];
      zp_im <= zi[0];
      zpp_re <= zp_re;
      zpp_im <= zp_im;
    end
  end

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      zr[0][r] = rsum_out[r*2*WZ +: WZ];
      zi[0][r] = rsum_out[r*2*WZ+WZ +: WZ];
    end
    zr[1] = zp_re;
    zi[1] = zp_im;
    zr[2] = zpp_re;
    zi[2] = zpp_im;
  end

  // Count split slots
  always_ff @(posedge clk) begin
    if (rst) begin
      split_run <= 1'b0;
      product_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      if (split_valid) begin
        split_run <= (split_slot != 4'(STEPS - 1));
      end
      product_valid <= split_valid;
      result_valid <= product_valid;
    end
    split_index <= split_slot + 4'd1;
    product_slot <= split_slot;
    result_slot <= product_slot;
  end

  assign split_valid = go_line[SPLIT_TAP] || split_run;
  assign split_slot = go_line[SPLIT_TAP] ? 4'd0 : split_index;

  // Select the operands and the constant GF(k) of each split unit; the slots are one-hot
  always_comb begin
    for (int i = 0; i < UNITS; i++) begin
      a_re[i] = '0;
      a_im[i] = '0;
      b_re[i] = '0;
      b_im[i] = '0;
      g_re[i] = '0;
      g_im[i] = '0;
      for (int q = 0; q < STEPS; q++) begin
        a_re[i] |= (split_slot == 4'(q)) ? zr[a_source(q, i) / 8][a_source(q, i) % 8] : '0;
        a_im[i] |= (split_slot == 4'(q)) ? zi[a_source(q, i) / 8][a_source(q, i) % 8] : '0;
        b_re[i] |= (split_slot == 4'(q)) ? zr[b_source(q, i) / 8][b_source(q, i) % 8] : '0;
        b_im[i] |= (split_slot == 4'(q)) ? zi[b_source(q, i) / 8][b_source(q, i) % 8] : '0;
        g_re[i] |= (split_slot == 4'(q)) ? GF_RE[bin_of(q, i)] : '0;
        g_im[i] |= (split_slot == 4'(q)) ? GF_IM[bin_of(q, i)] : '0;
      end
    end
  end

  // Real split
  for (genvar i = 0; i < UNITS; i++) begin : g_split
    eq_fft_split #(
      .WA(WZ),
      .WX(WO)
    ) u_split (
      .clk(clk),
      .a_re(a_re[i]),
      .a_im(a_im[i]),
      .b_re(b_re[i]),
      .b_im(b_im[i]),
      .g_re(g_re[i]),
      .g_im(g_im[i]),
      .lo_re(lo_re[i]),
      .lo_im(lo_im[i]),
      .hi_re(hi_re[i]),
      .hi_im(hi_im[i])
    );
  end

  // Store split results by step parity; word 0 is (Z0.re + Z0.im, Z0.re - Z0.im)
  always_ff @(posedge clk) begin
    if (go_line[WORD0_TAP]) begin
      result_re[0][0] <= WO'(zr[WORD0_SOURCE][0]) + WO'(zi[WORD0_SOURCE][0]);
      result_im[0][0] <= WO'(zr[WORD0_SOURCE][0]) - WO'(zi[WORD0_SOURCE][0]);
    end
    for (int q = 0; q < STEPS; q++) begin
      if (result_valid && result_slot == 4'(q)) begin
        for (int i = 0; i < UNITS; i++) begin
          result_re[lo_dest(q, i) / 8][lo_dest(q, i) % 8] <= lo_re[i];
          result_im[lo_dest(q, i) / 8][lo_dest(q, i) % 8] <= lo_im[i];
          if (hi_used(q, i)) begin
            result_re[hi_dest(q, i) / 8][hi_dest(q, i) % 8] <= hi_re[i];
            result_im[hi_dest(q, i) / 8][hi_dest(q, i) % 8] <= hi_im[i];
          end
        end
      end
    end
  end

  // Count output steps
  always_ff @(posedge clk) begin
    if (rst) begin
      out_run <= 1'b0;
    end else if (out_due) begin
      out_run <= (out_item != 4'(STEPS - 1));
    end
    out_index <= out_item + 4'd1;
  end

  assign out_due = go_line[OUT_TAP] || out_run;
  assign out_item = go_line[OUT_TAP] ? 4'd0 : out_index;
  assign out_column = 3'(out_item / 4'(S));
  assign out_half = (S == 2) && out_item[0];

  // Drive a column step; the low lanes of an even step come straight from the last split slot
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_step <= 3'd0;
      out_sub <= 1'b0;
    end else begin
      out_valid <= out_due;
      out_step <= out_column;
      out_sub <= out_half;
    end
    for (int l = 0; l < PAR; l++) begin
      int lane;
      lane = int'(out_half) * PAR + l;
      if (!out_column[0] && out_column != 3'd0 && l < UNITS) begin
        out_data[l*2*WO +: WO] <= lo_re[(l < UNITS) ? UNITS - 1 - l : 0];
        out_data[l*2*WO+WO +: WO] <= lo_im[(l < UNITS) ? UNITS - 1 - l : 0];
      end else begin
        out_data[l*2*WO +: WO] <= result_re[out_column[0]][lane];
        out_data[l*2*WO+WO +: WO] <= result_im[out_column[0]][lane];
      end
    end
  end

endmodule
