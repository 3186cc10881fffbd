// MLSE metric engine
module eq_mlse_engine #(
  parameter int G = 10,
  parameter int P = 10,
  parameter bit REVERSE = 1'b0,
  localparam int L = $clog2(G),
  localparam int PAIRS = (G + 1) / 2,
  localparam int OW = REVERSE ? 15 : 16,
  localparam int LONE = PAIRS - 1,
  localparam int JOIN = (LONE & 1) != 0 ? 0 : ((LONE & 2) != 0 ? 1 : ((LONE & 4) != 0 ? 2 : 3)),
  localparam bit SHORT = G % 2 == 1 && LONE > 0 && JOIN < L - 1
) (
  input  logic clk,
  input  logic [P-1:0] slot,
  input  logic mult_odd,
  input  logic cross_first,
  input  logic [96*12-1:0] in_y,
  input  logic [3:0] booth_one,
  input  logic [3:0] booth_two,
  input  logic [3:0] booth_neg,
  input  logic p_pos,
  input  logic [14:0] w_clamp,
  input  logic [14:0] w_pair,
  input  logic [L*15-1:0] w_level,
  input  logic [14:0] w_cross,
  input  logic [14:0] w_step,
  input  logic [14:0] w_out,
  output logic [G*OW-1:0] out_data,
  output logic [G*12-1:0] out_y
);

  // The state is the difference of the two state metrics, after every branch
  // metric is shifted by 64 y + p y + 64 p and halved, offset by W / 2 and
  // negated on alternate positions when p > 0. One position then maps the
  // state x to clamp(x + E, 0, W), which is exact for either metric.
  // Step function x -> clamp(x + c, lo, hi) on the state range 0..W; a step
  // of metric difference e is (e, max(e, 0), W + min(e, 0)).
  // Bounds: W = 128 |p| <= 16384, so c in [-W, W] needs 16 bits and lo, hi
  // in [0, W] need 15 bits.
  typedef struct packed {
    logic signed [15:0] c;
    logic [14:0] lo;
    logic [14:0] hi;
  } step_t;

  function automatic logic signed [16:0] clamp17(input logic signed [16:0] v,
                                                 input logic signed [16:0] low,
                                                 input logic signed [16:0] high);
    if (v < low) begin
      return low;
    end
    if (v > high) begin
      return high;
    end
    return v;
  endfunction

  function automatic step_t single(input logic signed [15:0] e, input logic [14:0] w);
    step_t s;
    s.c = e;
    s.lo = (e > 0) ? e[14:0] : 15'd0;
    s.hi = (e < 0) ? 15'(17'(w) + 17'(e)) : w;
    return s;
  endfunction

  // Compose b then a. Leave c unlimited: while a step is not constant
  // (lo < hi) its |c| is below W, and once it is constant c no longer counts.
  function automatic step_t compose(input step_t a, input step_t b);
    step_t s;
    s.c = a.c + b.c;
    s.lo = 15'(clamp17(17'($signed({2'b00, b.lo})) + 17'($signed(a.c)), 17'($signed({2'b00, a.lo})), 17'($signed({2'b00, a.hi}))));
    s.hi = 15'(clamp17(17'($signed({2'b00, b.hi})) + 17'($signed(a.c)), 17'($signed({2'b00, a.lo})), 17'($signed({2'b00, a.hi}))));
    return s;
  endfunction

  // Sum the radix-4 Booth partial products of +-p y; a negative digit adds
  // the complement and a one at its weight
  function automatic logic signed [19:0] booth_product(input logic signed [11:0] y, input logic negate);
    logic signed [19:0] total;
    total = '0;
    for (int k = 0; k < 4; k++) begin
      logic signed [12:0] magnitude;
      logic minus;
      magnitude = booth_one[k] ? 13'(y) : (booth_two[k] ? 13'(y) <<< 1 : 13'sd0);
      minus = booth_neg[k] ^ negate;
      total = total + ((minus ? 20'(~magnitude) : 20'(magnitude)) <<< (2 * k)) + (20'(minus) <<< (2 * k));
    end
    return total;
  endfunction

  function automatic logic signed [15:0] saturate16(input logic signed [20:0] v);
    if (v > 21'sd32767) begin
      return 16'sd32767;
    end
    if (v < -21'sd32768) begin
      return -16'sd32768;
    end
    return 16'(v);
  endfunction

  function automatic logic [14:0] apply(input step_t s, input logic [14:0] x);
    return 15'(clamp17(17'($signed({2'b00, x})) + 17'($signed(s.c)), 17'($signed({2'b00, s.lo})), 17'($signed({2'b00, s.hi}))));
  endfunction

  // Window index of read slot s, input i; the backward engine walks down
  function automatic int read_index(input int s, input int i);
    if (REVERSE) begin
      return (P - 1 - s) * G - 1 + i;
    end
    return s * G + i;
  endfunction

  // Parity of the position of lane j in a slot of parity 0
  function automatic int lane_parity(input int j);
    if (REVERSE) begin
      return ((P - 1) * G + G - 1 - j) % 2;
    end
    return j % 2;
  endfunction

  logic signed [11:0] read_y [G];
  logic signed [11:0] new_y [G];
  logic signed [11:0] carry_y;
  logic signed [19:0] metric [G];
  logic signed [15:0] diff [G];
  step_t tree [L][PAIRS];
  logic signed [15:0] lone [JOIN+1];
  logic signed [15:0] first [L+1][PAIRS];
  logic signed [15:0] metric_pipe [L+3][G];
  logic [11:0] y_pipe [L+5][G];
  logic [14:0] state;
  logic [14:0] start;
  logic [14:0] even_state [PAIRS];
  logic [14:0] lane_state [G];
  step_t tree_at [L][PAIRS];
  logic signed [15:0] lone_at;
  logic signed [15:0] first_at [PAIRS];
  logic signed [15:0] metric_step [G];
  logic signed [15:0] metric_out [G];
  logic [14:0] lane_at [G];

  // Read G samples of the slot
  always_comb begin
    for (int i = 0; i < G; i++) begin
      read_y[i] = '0;
      for (int s = 0; s < P; s++) begin
        if (slot[s] && read_index(s, i) >= 0 && read_index(s, i) < 96) begin
          read_y[i] = read_y[i] | in_y[12 * read_index(s, i) +: 12];
        end
      end
    end
  end

  // Keep the sample shared with the previous slot
  always_ff @(posedge clk) begin
    for (int i = 0; i < G; i++) begin
      new_y[i] <= read_y[i];
    end
    if (slot[0]) begin
      carry_y <= '0;
    end else if (REVERSE) begin
      carry_y <= new_y[0];
    end else begin
      carry_y <= new_y[G-1];
    end
  end

  // Form E = +-(64 y[m-1] + p y[m]), negated on even positions when p > 0.
  // Bounds: |p y| <= 128 * 2048 and |64 y| <= 131072, so |E| <= 393216.
  always_ff @(posedge clk) begin
    for (int j = 0; j < G; j++) begin
      logic signed [11:0] y_now;
      logic signed [11:0] y_before;
      logic negate;
      if (REVERSE) begin
        y_now = (j == 0) ? carry_y : new_y[(G - j) % G];
        y_before = new_y[G-1-j];
      end else begin
        y_now = new_y[j];
        y_before = (j == 0) ? carry_y : new_y[(j + G - 1) % G];
      end
      negate = p_pos && !(lane_parity(j) != 0 ^ (G % 2 == 1 && mult_odd));
      y_pipe[0][REVERSE ? G - 1 - j : j] <= y_before;
      metric[j] <= booth_product(y_now, negate) + (negate ? ~(20'(y_before) <<< 6) : 20'(y_before) <<< 6)
                   + 20'(negate);
    end
  end

  // Limit E to [-W, W]: the state lies in 0..W, so the step is unchanged
  always_ff @(posedge clk) begin
    for (int j = 0; j < G; j++) begin
      logic signed [19:0] w20;
      w20 = 20'($signed({5'b0, w_clamp}));
      if (metric[j] > w20) begin
        diff[j] <= 16'(w20);
      end else if (metric[j] < -w20) begin
        diff[j] <= 16'(-w20);
      end else begin
        diff[j] <= 16'(metric[j]);
      end
    end
  end

  // Registers that only pass a value on hold its complement, so that each
  // loads the inverted output of the one before and needs no inverter. A
  // pass of tree[l][q] flips its polarity and a join clears it.
  function automatic bit tree_inverted(input int l, input int q);
    bit inverted;
    inverted = 1'b0;
    for (int k = 0; k < l; k++) begin
      inverted = ((q >> k) & 1) == 0 && !inverted;
    end
    return inverted;
  endfunction

  always_comb begin
    for (int l = 0; l < L; l++) begin
      for (int q = 0; q < PAIRS; q++) begin
        tree_at[l][q] = tree_inverted(l, q) ? ~tree[l][q] : tree[l][q];
      end
    end
    lone_at = (JOIN % 2 == 1) ? ~lone[JOIN] : lone[JOIN];
    for (int q = 0; q < PAIRS; q++) begin
      first_at[q] = (L % 2 == 1) ? ~first[L][q] : first[L][q];
    end
    for (int j = 0; j < G; j++) begin
      metric_step[j] = ((L + 1) % 2 == 1) ? ~metric_pipe[L+1][j] : metric_pipe[L+1][j];
      metric_out[j] = ((L + 2) % 2 == 1) ? ~metric_pipe[L+2][j] : metric_pipe[L+2][j];
    end
  end

  // Join lane pairs, keeping the first step of each for the odd lanes. With
  // G odd the last lane has no partner: carry its E alone until its level
  // joins it, which saves the bounds of a single step.
  always_ff @(posedge clk) begin
    for (int q = 0; q < PAIRS; q++) begin
      if (2 * q + 1 < G) begin
        tree[0][q] <= compose(single(diff[(2*q+1) % G], w_pair), single(diff[2*q], w_pair));
      end else if (!SHORT) begin
        tree[0][q] <= single(diff[2*q], w_pair);
      end
      first[0][q] <= diff[2*q];
    end
    if (SHORT) begin
      lone[0] <= diff[G-1];
    end
  end

  // Form prefix steps over the pairs, one level a cycle
  for (genvar l = 0; l < L - 1; l++) begin : g_level
    always_ff @(posedge clk) begin
      for (int q = 0; q < PAIRS; q++) begin
        if (((q >> l) & 1) != 0) begin
          if (SHORT && q == LONE && l == JOIN) begin
            tree[l+1][q] <= compose(single(lone_at, w_level[15*l +: 15]), tree_at[l][((q >> l) << l) - 1]);
          end else begin
            tree[l+1][q] <= compose(tree_at[l][q], tree_at[l][((q >> l) << l) - 1]);
          end
        end else if (!(SHORT && q == LONE && l < JOIN)) begin
          tree[l+1][q] <= ~tree[l][q];
        end
        first[l+1][q] <= ~first[l][q];
      end
      if (SHORT && l < JOIN) begin
        lone[l+1] <= ~lone[l];
      end
    end
  end

  // Carry E to the output stage, saturated to 16 bits: an E beyond the
  // limits leaves |LLR / 2| >= 16383 either way
  always_ff @(posedge clk) begin
    for (int j = 0; j < G; j++) begin
      metric_pipe[0][j] <= saturate16(21'(metric[j]));
    end
  end

  for (genvar l = 0; l < L + 2; l++) begin : g_metric
    always_ff @(posedge clk) begin
      for (int j = 0; j < G; j++) begin
        metric_pipe[l+1][j] <= ~metric_pipe[l][j];
      end
    end
  end

  // Carry the sample of each output position for the error
  for (genvar l = 0; l < L + 4; l++) begin : g_sample
    always_ff @(posedge clk) begin
      for (int j = 0; j < G; j++) begin
        y_pipe[l+1][j] <= ~y_pipe[l][j];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < G; k++) begin
      out_y[12*k +: 12] = ((L + 4) % 2 == 1) ? ~y_pipe[L+4][k] : y_pipe[L+4][k];
    end
  end

  // Cross to the next slot and fill the even lanes from its boundary state
  assign start = cross_first ? (w_cross >> 1) : state;

  always_ff @(posedge clk) begin
    state <= apply(tree_at[L-1][PAIRS-1], start);
    even_state[0] <= start;
    for (int q = 1; q < PAIRS; q++) begin
      even_state[q] <= apply(tree_at[L-1][q-1], start);
    end
    for (int q = 0; q < PAIRS; q++) begin
      first[L][q] <= ~first[L-1][q];
    end
  end

  // Step the odd lanes from their even neighbours: x -> clamp(x + E, 0, W),
  // which holds for the limited and the saturated E alike. The forward
  // engine takes E from its output pipe.
  always_ff @(posedge clk) begin
    for (int q = 0; q < PAIRS; q++) begin
      lane_state[2*q] <= ~even_state[q];
      if (2 * q + 1 < G) begin
        logic signed [17:0] moved;
        moved = 18'(even_state[q]) + (REVERSE ? 18'(first_at[q]) : 18'(metric_step[2*q]));
        if (moved < 0) begin
          lane_state[(2*q+1) % G] <= '0;
        end else if (moved > $signed({3'b0, w_step})) begin
          lane_state[(2*q+1) % G] <= w_step;
        end else begin
          lane_state[(2*q+1) % G] <= 15'(moved);
        end
      end
    end
  end

  // Even lanes hold the complement of their state
  always_comb begin
    for (int k = 0; k < G; k++) begin
      lane_at[k] = (k % 2 == 0) ? ~lane_state[k] : lane_state[k];
    end
  end

  // Forward: E[n+1] + state[n] - W; backward: state in position order
  always_ff @(posedge clk) begin
    for (int k = 0; k < G; k++) begin
      if (REVERSE) begin
        out_data[OW*k +: OW] <= OW'(lane_at[G-1-k]);
      end else begin
        out_data[OW*k +: OW] <= OW'(saturate16(21'(metric_out[k]) + 21'($signed({6'b0, lane_at[k]})) - 21'($signed({6'b0, w_out}))));
      end
    end
  end

endmodule
