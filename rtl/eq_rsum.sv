// Eight-point rotated sum over lanes
module eq_rsum #(
  parameter int WI = 10,
  parameter int WO = 13,
  parameter int H = 0
) (
  input  logic clk,
  input  logic en,
  input  logic [8*2*WI-1:0] v,
  output logic [8*2*WO-1:0] z
);

  localparam int WB = WI + 1;
  localparam int WE = WI + 3;
  localparam int WW = WI + 4;
  localparam int WM = WI + 16;

  logic signed [WI-1:0] v_re [8];
  logic signed [WI-1:0] v_im [8];
  logic signed [WB-1:0] add_re [4];
  logic signed [WB-1:0] add_im [4];
  logic signed [WB-1:0] sub_re [4];
  logic signed [WB-1:0] sub_im [4];
  logic signed [WE-1:0] sum_re [4];
  logic signed [WE-1:0] sum_im [4];
  logic signed [WE-1:0] e1_re;
  logic signed [WE-1:0] e1_im;
  logic signed [WE-1:0] e3_re;
  logic signed [WE-1:0] e3_im;
  logic signed [WW-1:0] w1_re;
  logic signed [WW-1:0] w1_im;
  logic signed [WW-1:0] w3_re;
  logic signed [WW-1:0] w3_im;
  logic en2;
  logic signed [WO-1:0] z_re [8];
  logic signed [WO-1:0] z_im [8];

  // Round an exact even output by H bits
  function automatic logic signed [WO-1:0] round_even(input logic signed [WE:0] value);
    logic signed [WE+1:0] biased;
    if (H == 0) begin
      return WO'(value);
    end
    biased = (WE+2)'(value) + (WE+2)'(1 <<< (H - 1));
    return WO'(biased >>> H);
  endfunction

  // Round an odd output from 181 W: rnd(4096 E + 2896 W, 12) = (256 E + 181 W + 2^(7+H)) >> (8 + H)
  function automatic logic signed [WO-1:0] round_odd(input logic signed [WE-1:0] even, input logic signed [WM-1:0] odd);
    logic signed [WM-1:0] total;
    total = (WM'(even) <<< 8) + odd + WM'(1 <<< (7 + H));
    return WO'(total >>> (8 + H));
  endfunction

  // Scale W by 181 once for both signs
  function automatic logic signed [WM-1:0] times181(input logic signed [WW-1:0] odd);
    return (WM'(odd) <<< 7) + (WM'(odd) <<< 5) + (WM'(odd) <<< 4) + (WM'(odd) <<< 2) + WM'(odd);
  endfunction

  // Unpack lanes
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      v_re[m] = v[m*2*WI +: WI];
      v_im[m] = v[m*2*WI+WI +: WI];
    end
  end

  // Form lane pairs m and m + 4
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      add_re[m] = WB'(v_re[m]) + WB'(v_re[m+4]);
      add_im[m] = WB'(v_im[m]) + WB'(v_im[m+4]);
      sub_re[m] = WB'(v_re[m]) - WB'(v_re[m+4]);
      sub_im[m] = WB'(v_im[m]) - WB'(v_im[m+4]);
    end
  end

  // Form even sums and the odd E and W = (Or + Oi, Oi - Or) terms
  always_ff @(posedge clk) begin
    if (en) begin
      sum_re[0] <= WE'(add_re[0]) + WE'(add_re[2]);
      sum_im[0] <= WE'(add_im[0]) + WE'(add_im[2]);
      sum_re[1] <= WE'(add_re[0]) - WE'(add_re[2]);
      sum_im[1] <= WE'(add_im[0]) - WE'(add_im[2]);
      sum_re[2] <= WE'(add_re[1]) + WE'(add_re[3]);
      sum_im[2] <= WE'(add_im[1]) + WE'(add_im[3]);
      sum_re[3] <= WE'(add_re[1]) - WE'(add_re[3]);
      sum_im[3] <= WE'(add_im[1]) - WE'(add_im[3]);
      e1_re <= WE'(sub_re[0]) + WE'(sub_im[2]);
      e1_im <= WE'(sub_im[0]) - WE'(sub_re[2]);
      e3_re <= WE'(sub_re[0]) - WE'(sub_im[2]);
      e3_im <= WE'(sub_im[0]) + WE'(sub_re[2]);
      w1_re <= WW'(sub_re[1]) + WW'(sub_im[3]) + WW'(sub_im[1]) - WW'(sub_re[3]);
      w1_im <= WW'(sub_im[1]) - WW'(sub_re[3]) - WW'(sub_re[1]) - WW'(sub_im[3]);
      w3_re <= WW'(sub_im[1]) + WW'(sub_re[3]) - WW'(sub_re[1]) + WW'(sub_im[3]);
      w3_im <= WW'(sub_im[3]) - WW'(sub_re[1]) - WW'(sub_im[1]) - WW'(sub_re[3]);
    end
  end

  always_ff @(posedge clk) begin
    en2 <= en;
  end

  // Finish even outputs and round odd outputs
  always_ff @(posedge clk) begin
    if (en2) begin
      z_re[0] <= round_even((WE+1)'(sum_re[0]) + (WE+1)'(sum_re[2]));
      z_im[0] <= round_even((WE+1)'(sum_im[0]) + (WE+1)'(sum_im[2]));
      z_re[4] <= round_even((WE+1)'(sum_re[0]) - (WE+1)'(sum_re[2]));
      z_im[4] <= round_even((WE+1)'(sum_im[0]) - (WE+1)'(sum_im[2]));
      z_re[2] <= round_even((WE+1)'(sum_re[1]) + (WE+1)'(sum_im[3]));
      z_im[2] <= round_even((WE+1)'(sum_im[1]) - (WE+1)'(sum_re[3]));
      z_re[6] <= round_even((WE+1)'(sum_re[1]) - (WE+1)'(sum_im[3]));
      z_im[6] <= round_even((WE+1)'(sum_im[1]) + (WE+1)'(sum_re[3]));
      z_re[1] <= round_odd(e1_re, times181(w1_re));
      z_im[1] <= round_odd(e1_im, times181(w1_im));
      z_re[5] <= round_odd(e1_re, -times181(w1_re));
      z_im[5] <= round_odd(e1_im, -times181(w1_im));
      z_re[3] <= round_odd(e3_re, times181(w3_re));
      z_im[3] <= round_odd(e3_im, times181(w3_im));
      z_re[7] <= round_odd(e3_re, -times181(w3_re));
      z_im[7] <= round_odd(e3_im, -times181(w3_im));
    end
  end

  // Pack lanes
  always_comb begin
    for (int r = 0; r < 8; r++) begin
      z[r*2*WO +: WO] = z_re[r];
      z[r*2*WO+WO +: WO] = z_im[r];
    end
  end

endmodule
