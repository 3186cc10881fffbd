// Inverse transform to 96 real outputs
module eq_ifft (
  input  logic clk,
  input  logic rst,
  input  logic in_valid,
  input  logic [2:0] in_step,
  input  logic in_sub,
  input  logic [eq_pkg::PAR*2*16-1:0] in_data,
  output logic out_valid,
  output logic [96*12-1:0] out_y
);

  import eq_pkg::*;
  import eq_tables_pkg::*;

  // The whole datapath works on swapped words (im, re): isum(v) = swap(rsum(swap(v)))
  // and cmul(x, TWC(p)) = swap(cmul(swap(x), TW(p))), so the forward sum and
  // twiddle serve unchanged. Each width holds the largest value over all inputs
  // |Y| <= 2^15, found from the sum of the absolute weights of Y and met exactly
  // by the sign pattern of those weights: |V| <= 65496, |Q|, |T| <= 107475,
  // |E + 2| <= 667394 for even s and |256 E + 181 W + 512| <= 170843618 for odd s.
  localparam int WV = 17;
  localparam int WQ = 18;
  localparam int WT = 18;
  localparam int WE = 21;
  localparam int WW = 29;
  localparam int WZ = WE - 2;
  localparam int UNITS = 4;
  localparam int NSLOT = (S == 1) ? 3 : 2;
  localparam logic [2:0] Q_ORDER [8] = '{3'd0, 3'd4, 3'd1, 3'd5, 3'd2, 3'd6, 3'd3, 3'd7};

  // Schedule, in cycles after step 0 of Y (window offset T_Y)
  localparam int SPLIT_TAP = S;
  localparam int WORD0_TAP = 2;
  localparam int SUM_TAP = (S == 1) ? 4 : 6;
  localparam int TWIDDLE_TAP = SUM_TAP + 1;
  localparam int SPLIT_SLOTS = (S == 1) ? 8 : 14;
  localparam int SUM_SLOTS = (S == 1) ? 9 : 15;
  localparam int TWIDDLE_SLOTS = (S == 1) ? 9 : 16;
  localparam int LINE = TWIDDLE_TAP;

  // Saturate a rounded output to 12 bits
  function automatic logic [11:0] sat12(input logic signed [WZ-1:0] value);
    if (value[WZ-1:11] != {(WZ-11){value[WZ-1]}}) begin
      return value[WZ-1] ? 12'h800 : 12'h7ff;
    end
    return value[11:0];
  endfunction

  // Decode a split slot: kind 0 column 0, 1 column 4, 2 group half A, 3 group half B, -1 idle
  function automatic int slot_kind(input int index);
    if (S == 1) begin
      if (index < 2) begin
        return index;
      end
      return 2 + index % 2;
    end
    case (index)
      0: return 0;
      2: return 1;
      4, 8, 12: return 2;
      5, 9, 13: return 3;
      default: return -1;
    endcase
  endfunction

  function automatic int slot_group(input int index);
    return (S == 1) ? index / 2 : index / 4;
  endfunction

  // Pair n of unit i
  function automatic int slot_pair(input int index, input int i);
    return (slot_kind(index) == 3) ? 4 + i : i;
  endfunction

  // Operand A source as register * 8 + lane: 0 YA, 1 YB (YA at PAR = 4), 2 in_data
  function automatic int a_source(input int index, input int i);
    int n;
    n = slot_pair(index, i);
    case (slot_kind(index))
      0: return (n == 0) ? 4 : n;
      1: return 8 + n;
      default: return 7 - n;
    endcase
  endfunction

  function automatic int b_source(input int index, input int i);
    int n;
    n = slot_pair(index, i);
    case (slot_kind(index))
      0: return (n == 0) ? 4 : 8 - n;
      1: return 8 + 7 - n;
      2: return 16 + i;
      default: return (S == 1) ? 8 + n : 16 + i;
    endcase
  endfunction

  function automatic int bin_of(input int index, input int i);
    int n;
    n = slot_pair(index, i);
    case (slot_kind(index))
      0: return (n == 0) ? 32 : 8 * n;
      1: return 4 + 8 * n;
      default: return int'(COL_ORDER[2 * slot_group(index)]) + 8 * (7 - n);
    endcase
  endfunction

  // Buffer word of the low and high result as slot * 8 + lane; slots by step modulo NSLOT
  function automatic int lo_dest(input int index, input int i);
    int n;
    n = slot_pair(index, i);
    case (slot_kind(index))
      0: return (n == 0) ? 4 : n;
      1: return 8 * (1 % NSLOT) + n;
      default: return 8 * ((2 * slot_group(index)) % NSLOT) + 7 - n;
    endcase
  endfunction

  function automatic int hi_dest(input int index, input int i);
    int n;
    n = slot_pair(index, i);
    case (slot_kind(index))
      0: return 8 - n;
      1: return 8 * (1 % NSLOT) + 7 - n;
      default: return 8 * ((2 * slot_group(index) + 1) % NSLOT) + n;
    endcase
  endfunction

  function automatic bit hi_used(input int index, input int i);
    return !(slot_kind(index) == 0 && slot_pair(index, i) == 0);
  endfunction

  // Step of the column sum slot, -1 for none
  function automatic int sum_step(input int index);
    if (S == 1) begin
      if (index == 2) begin
        return -1;
      end
      return (index < 2) ? index : index - 1;
    end
    return (index % 2 == 0) ? index / 2 : -1;
  endfunction

  // Step and half of the twiddle slot, as S j + u, -1 for none
  function automatic int item_of_slot(input int index);
    if (S == 1) begin
      return sum_step(index);
    end
    return index;
  endfunction

  logic signed [15:0] ya_re [8];
  logic signed [15:0] ya_im [8];
  logic signed [15:0] yb_re [8];
  logic signed [15:0] yb_im [8];
  logic signed [15:0] yr [3][8];
  logic signed [15:0] yi [3][8];
  logic start;
  logic [LINE:1] line;

  logic split_run;
  logic [3:0] split_index;
  logic [LINE:0] tap;
  logic split_valid_early;
  logic [3:0] split_early;
  logic split_valid;
  logic [3:0] split_slot;
  logic [SPLIT_SLOTS-1:0] split_hot [UNITS];
  logic [3:0] result_slot;
  logic [3:0] product_slot;
  logic product_valid;
  logic result_valid;
  logic signed [15:0] a_re [UNITS];
  logic signed [15:0] a_im [UNITS];
  logic signed [15:0] b_re [UNITS];
  logic signed [15:0] b_im [UNITS];
  logic signed [13:0] g_re [UNITS];
  logic signed [13:0] g_im [UNITS];
  logic signed [WV-1:0] lo_re [UNITS];
  logic signed [WV-1:0] lo_im [UNITS];
  logic signed [WV-1:0] hi_re [UNITS];
  logic signed [WV-1:0] hi_im [UNITS];
  logic signed [WV-1:0] v_re [NSLOT][8];
  logic signed [WV-1:0] v_im [NSLOT][8];
  logic signed [17:0] word0_sum;
  logic signed [17:0] word0_diff;

  logic sum_run;
  logic [3:0] sum_index;
  logic sum_valid;
  logic [3:0] sum_cur;
  logic sum_en;
  logic [$clog2(NSLOT)-1:0] sum_slot [8];
  logic sum_en_early;
  logic [$clog2(NSLOT)-1:0] sum_slot_early;
  logic [8*2*WV-1:0] sum_in;
  logic [PAR*2*WQ-1:0] sum_out;
  logic signed [WQ-1:0] q_re [PAR];
  logic signed [WQ-1:0] q_im [PAR];

  logic twiddle_run;
  logic [4:0] twiddle_index;
  logic twiddle_valid;
  logic [4:0] twiddle_slot;
  logic twiddle_active;
  logic [3:0] twiddle_item;
  logic [3:0] item [4];
  logic active [4];
  logic signed [13:0] coef_re [PAR];
  logic signed [13:0] coef_im [PAR];
  logic signed [13:0] cross_re [PAR];
  logic signed [13:0] cross_im [PAR];
  logic signed [WQ-1:0] x_re [PAR];
  logic signed [WQ-1:0] x_im [PAR];
  logic signed [WT-1:0] t_re [PAR];
  logic signed [WT-1:0] t_im [PAR];
  logic signed [WT-1:0] term_re [PAR];
  logic signed [WT-1:0] term_im [PAR];
  logic [2:0] even_step;
  logic [2:0] even_column;
  logic signed [WW-1:0] term_p [PAR];
  logic signed [WW-1:0] term_q [PAR];
  logic [2:0] term_step;
  logic [2:0] term_column;
  logic even_swap [3];
  logic even_neg_re [3];
  logic even_neg_im [3];
  logic odd_swap [3];
  logic odd_neg_re [3];
  logic odd_neg_im [3];
  logic even_load [PAR];
  logic odd_load [PAR];
  logic acc_last;
  logic signed [WE-1:0] even_re [PAR][3][S];
  logic signed [WE-1:0] even_im [PAR][3][S];
  logic signed [WW-1:0] odd_re [PAR][3][S];
  logic signed [WW-1:0] odd_im [PAR][3][S];
  logic signed [WE-1:0] even_next_re [PAR][3];
  logic signed [WE-1:0] even_next_im [PAR][3];
  logic signed [WW-1:0] odd_next_re [PAR][3];
  logic signed [WW-1:0] odd_next_im [PAR][3];

  // Hold the current column pair of Y by step parity. At PAR = 4 the second column
  // of a pair is split as it arrives and column 4 after column 0 is done, so one
  // register holds columns 0, 4 and the first of each pair.
  always_ff @(posedge clk) begin
    if (in_valid) begin
      for (int l = 0; l < PAR; l++) begin
        logic [2:0] row;
        row = 3'(int'(in_sub) * PAR + l);
        if (S == 1 && in_step[0]) begin
          yb_re[row] <= in_data[l*32 +: 16];
          yb_im[row] <= in_data[l*32+16 +: 16];
        end else if (S == 1 || !in_step[0] || in_step == 3'd1) begin
          ya_re[row] <= in_data[l*32 +: 16];
          ya_im[row] <= in_data[l*32+16 +: 16];
        end
      end
    end
  end

  always_comb begin
    yr[0] = ya_re;
    yi[0] = ya_im;
    yr[1] = (S == 1) ? yb_re : ya_re;
    yi[1] = (S == 1) ? yb_im : ya_im;
    for (int l = 0; l < 8; l++) begin
      yr[2][l] = (l < PAR) ? in_data[l*32 +: 16] : 16'sd0;
      yi[2][l] = (l < PAR) ? in_data[l*32+16 +: 16] : 16'sd0;
    end
  end

  // Start the window at step 0 of Y
  assign start = in_valid && (in_step == 3'd0) && !in_sub;

  always_ff @(posedge clk) begin
    if (rst) begin
      line <= '0;
    end else begin
      line <= {line[LINE-1:1], start};
    end
  end

  assign tap = {line, start};

  // Count split slots one cycle early and register the slot, one-hot for each unit
  always_ff @(posedge clk) begin
    if (rst) begin
      split_run <= 1'b0;
      split_valid <= 1'b0;
      product_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      if (split_valid_early) begin
        split_run <= (split_early != 4'(SPLIT_SLOTS - 1));
      end
      split_valid <= split_valid_early;
      product_valid <= split_valid;
      result_valid <= product_valid;
    end
    split_index <= split_early + 4'd1;
    split_slot <= split_early;
    for (int i = 0; i < UNITS; i++) begin
      for (int q = 0; q < SPLIT_SLOTS; q++) begin
        split_hot[i][q] <= (split_early == 4'(q));
      end
    end
    product_slot <= split_slot;
    result_slot <= product_slot;
  end

  assign split_valid_early = tap[SPLIT_TAP-1] || split_run;
  assign split_early = tap[SPLIT_TAP-1] ? 4'd0 : split_index;

  // Select the operands and the constant GI(k) of each split unit
  always_comb begin
    for (int i = 0; i < UNITS; i++) begin
      a_re[i] = '0;
      a_im[i] = '0;
      b_re[i] = '0;
      b_im[i] = '0;
      g_re[i] = '0;
      g_im[i] = '0;
      for (int q = 0; q < SPLIT_SLOTS; q++) begin
        if (slot_kind(q) >= 0) begin
          a_re[i] |= split_hot[i][q] ? yr[a_source(q, i) / 8][a_source(q, i) % 8] : '0;
          a_im[i] |= split_hot[i][q] ? yi[a_source(q, i) / 8][a_source(q, i) % 8] : '0;
          b_re[i] |= split_hot[i][q] ? yr[b_source(q, i) / 8][b_source(q, i) % 8] : '0;
          b_im[i] |= split_hot[i][q] ? yi[b_source(q, i) / 8][b_source(q, i) % 8] : '0;
          g_re[i] |= split_hot[i][q] ? GI_RE[bin_of(q, i)] : '0;
          g_im[i] |= split_hot[i][q] ? GI_IM[bin_of(q, i)] : '0;
        end
      end
    end
  end

  // Inverse split
  for (genvar i = 0; i < UNITS; i++) begin : g_split
    eq_fft_split #(
      .WA(16),
      .WX(WV)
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

  // Store V swapped; word 0 is (rnd(Y0.re + Y0.im, 1), rnd(Y0.re - Y0.im, 1))
  assign word0_sum = 18'(ya_re[0]) + 18'(ya_im[0]) + 18'sd1;
  assign word0_diff = 18'(ya_re[0]) - 18'(ya_im[0]) + 18'sd1;

  always_ff @(posedge clk) begin
    if (line[WORD0_TAP]) begin
      v_re[0][0] <= WV'(word0_diff >>> 1);
      v_im[0][0] <= WV'(word0_sum >>> 1);
    end
    for (int q = 0; q < SPLIT_SLOTS; q++) begin
      if (result_valid && result_slot == 4'(q) && slot_kind(q) >= 0) begin
        for (int i = 0; i < UNITS; i++) begin
          v_re[lo_dest(q, i) / 8][lo_dest(q, i) % 8] <= lo_im[i];
          v_im[lo_dest(q, i) / 8][lo_dest(q, i) % 8] <= lo_re[i];
          if (hi_used(q, i)) begin
            v_re[hi_dest(q, i) / 8][hi_dest(q, i) % 8] <= hi_im[i];
            v_im[hi_dest(q, i) / 8][hi_dest(q, i) % 8] <= hi_re[i];
          end
        end
      end
    end
  end

  // Count lane sums one cycle early and register the enable and the slot select,
  // one copy of the select a lane
  always_ff @(posedge clk) begin
    if (rst) begin
      sum_run <= 1'b0;
    end else if (sum_valid) begin
      sum_run <= (sum_cur != 4'(SUM_SLOTS - 1));
    end
    sum_index <= sum_cur + 4'd1;
  end

  assign sum_valid = line[SUM_TAP-1] || sum_run;
  assign sum_cur = line[SUM_TAP-1] ? 4'd0 : sum_index;

  always_comb begin
    sum_en_early = 1'b0;
    sum_slot_early = '0;
    for (int q = 0; q < SUM_SLOTS; q++) begin
      if (sum_cur == 4'(q) && sum_step(q) >= 0) begin
        sum_en_early = sum_valid;
        sum_slot_early = $bits(sum_slot_early)'(sum_step(q) % NSLOT);
      end
    end
  end

  always_ff @(posedge clk) begin
    sum_en <= (S == 1) || sum_en_early;
    for (int r = 0; r < 8; r++) begin
      sum_slot[r] <= sum_slot_early;
    end
  end

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      sum_in[r*2*WV +: WV] = v_re[sum_slot[r]][r];
      sum_in[r*2*WV+WV +: WV] = v_im[sum_slot[r]][r];
    end
  end

  // Lane DFT, Q = isum(V, q; 2), PAR outputs a cycle in the order Q_ORDER
  eq_ifft_lane #(
    .WI(WV),
    .WO(WQ),
    .H(2),
    .PAR(PAR)
  ) u_lane (
    .clk(clk),
    .en(sum_en),
    .v(sum_in),
    .z(sum_out)
  );

  always_comb begin
    for (int l = 0; l < PAR; l++) begin
      q_re[l] = sum_out[l*2*WQ +: WQ];
      q_im[l] = sum_out[l*2*WQ+WQ +: WQ];
    end
  end

  // Count twiddle items, one cycle ahead of the multiply
  always_ff @(posedge clk) begin
    if (rst) begin
      twiddle_run <= 1'b0;
    end else if (twiddle_valid) begin
      twiddle_run <= (twiddle_slot != 5'(TWIDDLE_SLOTS - 1));
    end
    twiddle_index <= twiddle_slot + 5'd1;
  end

  assign twiddle_valid = line[TWIDDLE_TAP] || twiddle_run;
  assign twiddle_slot = line[TWIDDLE_TAP] ? 5'd0 : twiddle_index;

  always_comb begin
    twiddle_active = 1'b0;
    twiddle_item = '0;
    for (int q = 0; q < TWIDDLE_SLOTS; q++) begin
      if (twiddle_slot == 5'(q) && item_of_slot(q) >= 0) begin
        twiddle_active = twiddle_valid;
        twiddle_item = 4'(item_of_slot(q));
      end
    end
  end

  // Look up TW(q c) and follow the item down the twiddle and sum stages. The twiddle
  // is held twice, one copy for each dot product, to halve the fan-out of its bits.
  always_ff @(posedge clk) begin
    for (int l = 0; l < PAR; l++) begin
      logic [2:0] position;
      int q;
      int c;
      logic [5:0] power;
      position = 3'((int'(twiddle_item) % S) * PAR + l);
      q = int'(Q_ORDER[position]);
      c = int'(COL_ORDER[3'(twiddle_item / 4'(S))]);
      power = 6'(q * c);
      coef_re[l] <= TW_RE[power];
      coef_im[l] <= TW_IM[power];
      cross_re[l] <= TW_RE[power];
      cross_im[l] <= TW_IM[power];
    end
    if (rst) begin
      active <= '{default: 1'b0};
    end else begin
      active[0] <= twiddle_active;
      for (int k = 1; k < 4; k++) begin
        active[k] <= active[k-1];
      end
    end
    item[0] <= twiddle_item;
    for (int k = 1; k < 4; k++) begin
      item[k] <= item[k-1];
    end
  end

  // Twiddle the lanes of Q; lane 0 at PAR 8 is q = 0 and only delayed
  assign x_re = q_re;
  assign x_im = q_im;

  for (genvar l = 0; l < PAR; l++) begin : g_twiddle
    if (PAR == 8 && l == 0) begin : g_trivial
      logic signed [WQ-1:0] hold_re;
      logic signed [WQ-1:0] hold_im;
      always_ff @(posedge clk) begin
        hold_re <= x_re[l];
        hold_im <= x_im[l];
        t_re[l] <= WT'(hold_re);
        t_im[l] <= WT'(hold_im);
      end
    end else begin : g_multiply
      eq_ifft_twiddle #(
        .WX(WQ),
        .WY(WT)
      ) u_cmul (
        .clk(clk),
        .x_re(x_re[l]),
        .x_im(x_im[l]),
        .w_re(coef_re[l]),
        .w_im(coef_im[l]),
        .cross_re(cross_re[l]),
        .cross_im(cross_im[l]),
        .y_re(t_re[l]),
        .y_im(t_im[l])
      );
    end
  end

  // Form the terms of each twiddle lane. Even s take T as it leaves the multiply.
  // Odd s take, a cycle later, 256 T (even column) or 181 (re + im), 181 (re - im)
  // (odd column) as a pair P, Q. At PAR = 8 the items have a gap, in which the
  // terms are zero so the sums hold.
  assign even_step = 3'(item[1] / 4'(S));
  assign even_column = COL_ORDER[even_step];
  assign term_step = 3'(item[2] / 4'(S));
  assign term_column = COL_ORDER[term_step];

  always_comb begin
    for (int l = 0; l < PAR; l++) begin
      term_re[l] = (S == 1 && !active[2]) ? '0 : t_re[l];
      term_im[l] = (S == 1 && !active[2]) ? '0 : t_im[l];
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < PAR; l++) begin
      if (S == 1 && !active[2]) begin
        term_p[l] <= '0;
        term_q[l] <= '0;
      end else if (term_column[0]) begin
        term_p[l] <= (WW'(t_re[l]) + WW'(t_im[l])) * WW'(181);
        term_q[l] <= (WW'(t_re[l]) - WW'(t_im[l])) * WW'(181);
      end else begin
        term_p[l] <= WW'(t_re[l]) <<< 8;
        term_q[l] <= WW'(t_im[l]) <<< 8;
      end
    end
  end

  // Decode the rotations of each s for the next sum cycle. A term is +-(one of two
  // values): the sum takes the inverted value and adds the sign as carry.
  always_ff @(posedge clk) begin
    for (int e = 0; e < 3; e++) begin
      logic [1:0] code;
      code = 2'(((2 + 2 * e) * int'(even_column)) % 8 / 2);
      even_swap[e] <= code[0];
      even_neg_re[e] <= code[1];
      even_neg_im[e] <= code[0] ^ code[1];
      if (term_column[0]) begin
        code = 2'(((3 + 2 * e) * int'(term_column) - 1) % 8 / 2);
        odd_swap[e] <= code[0];
        odd_neg_re[e] <= code[0] ^ code[1];
        odd_neg_im[e] <= !code[1];
      end else begin
        code = 2'(((3 + 2 * e) * int'(term_column)) % 8 / 2);
        odd_swap[e] <= code[0];
        odd_neg_re[e] <= code[1];
        odd_neg_im[e] <= code[0] ^ code[1];
      end
    end
  end

  // Load the sums with the first column; one copy a lane to split the fan-out
  always_ff @(posedge clk) begin
    for (int l = 0; l < PAR; l++) begin
      even_load[l] <= active[1] && (even_step == 3'd0);
      odd_load[l] <= active[2] && (term_step == 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_last <= 1'b0;
    end else begin
      acc_last <= active[2] && (item[2] == 4'(8 * S - 1));
    end
  end

  // Sum over columns for s = 2..7; even s from E alone, odd s as 256 E + 181 W + 512.
  // Lane l serves q = Q_ORDER[PAR u + l], and its S sums rotate by one place a cycle,
  // so the head always holds the q of the term that arrives.
  always_comb begin
    for (int l = 0; l < PAR; l++) begin
      for (int e = 0; e < 3; e++) begin
        logic signed [WE-1:0] even_x_re;
        logic signed [WE-1:0] even_x_im;
        logic signed [WW-1:0] odd_x_re;
        logic signed [WW-1:0] odd_x_im;
        even_x_re = WE'(even_swap[e] ? term_im[l] : term_re[l]);
        even_x_im = WE'(even_swap[e] ? term_re[l] : term_im[l]);
        odd_x_re = odd_swap[e] ? term_q[l] : term_p[l];
        odd_x_im = odd_swap[e] ? term_p[l] : term_q[l];
        even_next_re[l][e] = (even_load[l] ? WE'(2) : even_re[l][e][0]) + (even_neg_re[e] ? ~even_x_re : even_x_re) + WE'(even_neg_re[e]);
        even_next_im[l][e] = (even_load[l] ? WE'(2) : even_im[l][e][0]) + (even_neg_im[e] ? ~even_x_im : even_x_im) + WE'(even_neg_im[e]);
        odd_next_re[l][e] = (odd_load[l] ? WW'(512) : odd_re[l][e][0]) + (odd_neg_re[e] ? ~odd_x_re : odd_x_re) + WW'(odd_neg_re[e]);
        odd_next_im[l][e] = (odd_load[l] ? WW'(512) : odd_im[l][e][0]) + (odd_neg_im[e] ? ~odd_x_im : odd_x_im) + WW'(odd_neg_im[e]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < PAR; l++) begin
      for (int e = 0; e < 3; e++) begin
        for (int k = 0; k < S - 1; k++) begin
          even_re[l][e][k] <= even_re[l][e][k+1];
          even_im[l][e][k] <= even_im[l][e][k+1];
          odd_re[l][e][k] <= odd_re[l][e][k+1];
          odd_im[l][e][k] <= odd_im[l][e][k+1];
        end
        even_re[l][e][S-1] <= even_next_re[l][e];
        even_im[l][e][S-1] <= even_next_im[l][e];
        odd_re[l][e][S-1] <= odd_next_re[l][e];
        odd_im[l][e][S-1] <= odd_next_im[l][e];
      end
    end
  end

  // Round and saturate all 96 outputs with the last column; y[2n-32] = zy[n].re is the swapped im.
  // The even sums are complete, and of the odd sums of lane l the one of the last
  // half is still in the adder.
  always_ff @(posedge clk) begin
    if (acc_last) begin
      for (int l = 0; l < PAR; l++) begin
        for (int u = 0; u < S; u++) begin
          for (int e = 0; e < 3; e++) begin
            int n_even;
            int n_odd;
            logic signed [WE-1:0] even_final_re;
            logic signed [WE-1:0] even_final_im;
            logic signed [WW-1:0] odd_final_re;
            logic signed [WW-1:0] odd_final_im;
            n_even = int'(Q_ORDER[PAR*u+l]) + 8 * (2 + 2 * e);
            n_odd = int'(Q_ORDER[PAR*u+l]) + 8 * (3 + 2 * e);
            even_final_re = even_re[l][e][u];
            even_final_im = even_im[l][e][u];
            if (u == S - 1) begin
              odd_final_re = odd_next_re[l][e];
              odd_final_im = odd_next_im[l][e];
            end else begin
              odd_final_re = odd_re[l][e][u+1];
              odd_final_im = odd_im[l][e][u+1];
            end
            out_y[12*(2*n_even-32) +: 12] <= sat12(WZ'(even_final_im >>> 2));
            out_y[12*(2*n_even-31) +: 12] <= sat12(WZ'(even_final_re >>> 2));
            out_y[12*(2*n_odd-32) +: 12] <= sat12(WZ'(odd_final_im >>> 10));
            out_y[12*(2*n_odd-31) +: 12] <= sat12(WZ'(odd_final_re >>> 10));
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= acc_last;
    end
  end

endmodule
