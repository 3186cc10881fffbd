// Two-state soft-output MLSE
module eq_mlse
  import eq_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic in_valid,
  input  logic [96*12-1:0] in_y,
  input  logic [7:0] in_p,
  output logic dec_valid,
  output logic [2:0] dec_beat,
  output logic [43:0] dec_data,
  output logic cor_valid,
  output logic [88:0] cor_dh,
  output logic [88*12-1:0] cor_y,
  output logic [7:0] cor_p
);

  // Groups of G positions, one a cycle; an engine output is ready DOUT
  // cycles after its read slot
  localparam int G = (96 + P - 1) / P;
  localparam int L = $clog2(G);
  localparam int HALF = P / 2;
  localparam int DOUT = 6 + L;
  localparam int T_COR = T_EAST - 2 - T_YOUT;
  localparam int AGES = T_COR + 8;
  localparam int T_TAKE = DOUT + P;

  logic [AGES-1:1] age_q;
  logic [AGES-1:0] age;
  logic signed [7:0] p_now;
  logic signed [8:0] p_minus;
  logic p_pos;
  logic [14:0] w_now;
  logic [7:0] p_size;
  logic [14:0] w_at [1:DOUT-1];
  logic [14:0] w_reg [2:DOUT-1];
  logic pos_at [1:DOUT];
  logic pos_reg [2:DOUT];
  logic mult_odd;
  logic llr_odd;
  logic lifo_push;
  logic [G*20-1:0] fwd_out;
  logic [G*15-1:0] bwd_out;
  logic [G*20-1:0] fwd_saved;
  logic [G*15-1:0] bwd_saved;
  logic [G-1:0] flip_fwd;
  logic [G-1:0] flip_bwd;
  logic [G*4-1:0] code_fwd;
  logic [G*4-1:0] code_bwd;
  logic [3:0] decided [4:91];
  logic minus_3;
  logic [88*4-1:0] beats;
  logic beats_minus_3;
  logic [88*12-1:0] y_held;
  logic [7:0] p_held;

  // Age of the window in cycles since in_valid
  always_ff @(posedge clk) begin
    if (rst) begin
      age_q <= '0;
    end else begin
      age_q <= age[AGES-2:0];
    end
  end

  assign age = {age_q, in_valid};

  // Sample p and its step bound W = 128 |p| <= 16384
  assign p_size = in_p[7] ? 8'(-in_p) : in_p;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      p_now <= $signed(in_p);
      p_minus <= -9'($signed(in_p));
      p_pos <= $signed(in_p) > 0;
      w_now <= {p_size, 7'd0};
    end
  end

  // Carry W and the sign of p with each group through the stages
  always_ff @(posedge clk) begin
    w_reg[2] <= w_now;
    pos_reg[2] <= p_pos;
    for (int k = 3; k < DOUT; k++) begin
      w_reg[k] <= w_reg[k-1];
    end
    for (int k = 3; k <= DOUT; k++) begin
      pos_reg[k] <= pos_reg[k-1];
    end
  end

  assign w_at[1] = w_now;
  assign pos_at[1] = p_pos;

  for (genvar k = 2; k < DOUT; k++) begin : g_w_at
    assign w_at[k] = w_reg[k];
  end

  for (genvar k = 2; k <= DOUT; k++) begin : g_pos_at
    assign pos_at[k] = pos_reg[k];
  end

  // Decode slot parities and the first half of the outputs
  always_comb begin
    mult_odd = 1'b0;
    llr_odd = 1'b0;
    lifo_push = 1'b0;
    for (int s = 0; s < P; s++) begin
      if (s % 2 == 1) begin
        mult_odd = mult_odd | age[1+s];
        llr_odd = llr_odd | age[DOUT+s];
      end
      if (s < HALF) begin
        lifo_push = lifo_push | age[DOUT+s];
      end
    end
  end

  // Forward engine reads groups upward, backward engine downward; for
  // position n, LLR / 2 = +-(E[n+1] + forward[n] - W + backward[n+2])
  eq_mlse_engine #(
    .G(G),
    .P(P),
    .REVERSE(1'b0)
  ) u_forward (
    .clk(clk),
    .slot(age[P-1:0]),
    .mult_odd(mult_odd),
    .cross_first(age[3+L]),
    .in_y(in_y),
    .p_plus(9'(p_now)),
    .p_minus(p_minus),
    .p_pos(p_pos),
    .w_clamp(w_at[2]),
    .w_pair(w_at[3]),
    .w_cross(w_at[3+L]),
    .w_step(w_at[4+L]),
    .w_out(w_at[5+L]),
    .out_data(fwd_out)
  );

  eq_mlse_engine #(
    .G(G),
    .P(P),
    .REVERSE(1'b1)
  ) u_backward (
    .clk(clk),
    .slot(age[P-1:0]),
    .mult_odd(mult_odd),
    .cross_first(age[3+L]),
    .in_y(in_y),
    .p_plus(9'(p_now)),
    .p_minus(p_minus),
    .p_pos(p_pos),
    .w_clamp(w_at[2]),
    .w_pair(w_at[3]),
    .w_cross(w_at[3+L]),
    .w_step(w_at[4+L]),
    .w_out(w_at[5+L]),
    .out_data(bwd_out)
  );

  // Hold the first half of each engine for the other one
  eq_mlse_lifo #(
    .WIDTH(G * 20),
    .DEPTH(HALF)
  ) u_fwd_lifo (
    .clk(clk),
    .push(lifo_push),
    .in_data(fwd_out),
    .out_data(fwd_saved)
  );

  eq_mlse_lifo #(
    .WIDTH(G * 15),
    .DEPTH(HALF)
  ) u_bwd_lifo (
    .clk(clk),
    .push(lifo_push),
    .in_data(bwd_out),
    .out_data(bwd_saved)
  );

  // Flip the sign on odd positions when p > 0
  always_comb begin
    for (int k = 0; k < G; k++) begin
      logic odd_fwd;
      logic odd_bwd;
      odd_fwd = ((k + 1) % 2) != 0;
      odd_bwd = odd_fwd;
      if (G % 2 == 1) begin
        odd_fwd = odd_fwd ^ llr_odd;
        odd_bwd = odd_bwd ^ !llr_odd;
      end
      flip_fwd[k] = pos_at[DOUT] && odd_fwd;
      flip_bwd[k] = pos_at[DOUT] && odd_bwd;
    end
  end

  // Decide the late groups of both engines in the second half
  eq_mlse_llr #(
    .G(G)
  ) u_llr_fwd (
    .fwd(fwd_out),
    .bwd(bwd_saved),
    .flip(flip_fwd),
    .code(code_fwd)
  );

  eq_mlse_llr #(
    .G(G)
  ) u_llr_bwd (
    .fwd(fwd_saved),
    .bwd(bwd_out),
    .flip(flip_bwd),
    .code(code_bwd)
  );

  // Collect decisions by position
  always_ff @(posedge clk) begin
    for (int g = 0; g < P; g++) begin
      for (int k = 0; k < G; k++) begin
        if (g * G - 1 + k == 3) begin
          if (g >= HALF && age[DOUT+g]) begin
            minus_3 <= code_fwd[4*k + 3];
          end
          if (g < HALF && age[DOUT+P-1-g]) begin
            minus_3 <= code_bwd[4*k + 3];
          end
        end else if (g * G - 1 + k >= 4 && g * G - 1 + k <= 91) begin
          if (g >= HALF && age[DOUT+g]) begin
            decided[g*G-1+k] <= code_fwd[4*k +: 4];
          end
          if (g < HALF && age[DOUT+P-1-g]) begin
            decided[g*G-1+k] <= code_bwd[4*k +: 4];
          end
        end
      end
    end
  end

  // Take the decisions as soon as all are in; at PAR = 4 the next window
  // writes them again before the correlator is due, and it takes its own in
  // the cycle that loads the last east beat, which still reads these
  always_ff @(posedge clk) begin
    if (age[T_TAKE]) begin
      for (int n = 4; n <= 91; n++) begin
        beats[4*(n-4) +: 4] <= decided[n];
      end
      beats_minus_3 <= minus_3;
    end
  end

  // Send the correlator its window
  always_comb begin
    cor_dh[0] = !beats_minus_3;
    for (int i = 1; i < 89; i++) begin
      cor_dh[i] = !beats[4*(i-1) + 3];
    end
  end

  assign cor_valid = age[T_COR];

  always_ff @(posedge clk) begin
    if (rst) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= |age[T_COR+7:T_COR];
    end
  end

  always_ff @(posedge clk) begin
    dec_beat <= '0;
    dec_data <= '0;
    for (int i = 0; i < 8; i++) begin
      if (age[T_COR+i]) begin
        dec_beat <= 3'(i);
        dec_data <= beats[44*i +: 44];
      end
    end
  end

  // Hold y and p until the correlator takes them
  always_ff @(posedge clk) begin
    if (age[P-1]) begin
      y_held <= in_y[48 +: 88*12];
      p_held <= p_now;
    end
    if (age[2*P-1]) begin
      cor_y <= y_held;
      cor_p <= p_held;
    end
  end

endmodule
