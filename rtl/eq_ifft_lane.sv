// Eight-point lane sum of the inverse transform
module eq_ifft_lane #(
  parameter int WI = 17,
  parameter int WO = 18,
  parameter int H = 2,
  parameter int PAR = 8
) (
  input  logic clk,
  input  logic en,
  input  logic [8*2*WI-1:0] v,
  output logic [PAR*2*WO-1:0] z
);

  localparam int HALVES = PAR / 4;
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
  logic signed [WE-1:0] set_a_re [2];
  logic signed [WE-1:0] set_a_im [2];
  logic signed [WE-1:0] set_b_re [2];
  logic signed [WE-1:0] set_b_im [2];
  logic signed [WE-1:0] set_c_re [2];
  logic signed [WE-1:0] set_c_im [2];
  logic signed [WW-1:0] set_d_re [2];
  logic signed [WW-1:0] set_d_im [2];
  logic signed [WE-1:0] a_re [HALVES];
  logic signed [WE-1:0] a_im [HALVES];
  logic signed [WE-1:0] b_re [HALVES];
  logic signed [WE-1:0] b_im [HALVES];
  logic signed [WE-1:0] c_re [HALVES];
  logic signed [WE-1:0] c_im [HALVES];
  logic signed [WW-1:0] d_re [HALVES];
  logic signed [WW-1:0] d_im [HALVES];
  logic signed [WO-1:0] z_re [PAR];
  logic signed [WO-1:0] z_im [PAR];

  // Round an exact even output by H bits
  function automatic logic signed [WO-1:0] round_even(input logic signed [WE:0] value);
    logic signed [WE+1:0] biased;
    biased = (WE+2)'(value) + (WE+2)'(1 <<< (H - 1));
    return WO'(biased >>> H);
  endfunction

  // Round an odd output from 256 E and the product 181 W: rnd(4096 E + 2896 W, 12 + H)
  function automatic logic signed [WO-1:0] round_odd(input logic signed [WE-1:0] even, input logic signed [WM-1:0] odd);
    logic signed [WM-1:0] total;
    total = (WM'(even) <<< 8) + odd + WM'(1 <<< (7 + H));
    return WO'(total >>> (8 + H));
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

  // Form the operands of both halves: outputs 0, 4, 1, 5 come from a +- b with
  // a, b the even sums and from E +- W, and 2, 6, 3, 7 likewise from the others
  always_comb begin
    set_a_re[0] = WE'(add_re[0]) + WE'(add_re[2]);
    set_a_im[0] = WE'(add_im[0]) + WE'(add_im[2]);
    set_b_re[0] = WE'(add_re[1]) + WE'(add_re[3]);
    set_b_im[0] = WE'(add_im[1]) + WE'(add_im[3]);
    set_c_re[0] = WE'(sub_re[0]) + WE'(sub_im[2]);
    set_c_im[0] = WE'(sub_im[0]) - WE'(sub_re[2]);
    set_d_re[0] = WW'(sub_re[1]) + WW'(sub_im[3]) + WW'(sub_im[1]) - WW'(sub_re[3]);
    set_d_im[0] = WW'(sub_im[1]) - WW'(sub_re[3]) - WW'(sub_re[1]) - WW'(sub_im[3]);
    set_a_re[1] = WE'(add_re[0]) - WE'(add_re[2]);
    set_a_im[1] = WE'(add_im[0]) - WE'(add_im[2]);
    set_b_re[1] = WE'(add_im[1]) - WE'(add_im[3]);
    set_b_im[1] = WE'(add_re[3]) - WE'(add_re[1]);
    set_c_re[1] = WE'(sub_re[0]) - WE'(sub_im[2]);
    set_c_im[1] = WE'(sub_im[0]) + WE'(sub_re[2]);
    set_d_re[1] = WW'(sub_im[1]) + WW'(sub_re[3]) - WW'(sub_re[1]) + WW'(sub_im[3]);
    set_d_im[1] = WW'(sub_im[3]) - WW'(sub_re[1]) - WW'(sub_im[1]) - WW'(sub_re[3]);
  end

  // Register both halves once a column. At PAR = 4 the second half waits in a
  // second register and moves up after the first, so no select sits in front of
  // the rounding.
  if (HALVES == 2) begin : g_full
    always_ff @(posedge clk) begin
      if (en) begin
        a_re <= set_a_re;
        a_im <= set_a_im;
        b_re <= set_b_re;
        b_im <= set_b_im;
        c_re <= set_c_re;
        c_im <= set_c_im;
        d_re <= set_d_re;
        d_im <= set_d_im;
      end
    end
  end else begin : g_half
    logic signed [WE-1:0] wait_a_re;
    logic signed [WE-1:0] wait_a_im;
    logic signed [WE-1:0] wait_b_re;
    logic signed [WE-1:0] wait_b_im;
    logic signed [WE-1:0] wait_c_re;
    logic signed [WE-1:0] wait_c_im;
    logic signed [WW-1:0] wait_d_re;
    logic signed [WW-1:0] wait_d_im;

    always_ff @(posedge clk) begin
      if (en) begin
        a_re[0] <= set_a_re[0];
        a_im[0] <= set_a_im[0];
        b_re[0] <= set_b_re[0];
        b_im[0] <= set_b_im[0];
        c_re[0] <= set_c_re[0];
        c_im[0] <= set_c_im[0];
        d_re[0] <= set_d_re[0];
        d_im[0] <= set_d_im[0];
        wait_a_re <= set_a_re[1];
        wait_a_im <= set_a_im[1];
        wait_b_re <= set_b_re[1];
        wait_b_im <= set_b_im[1];
        wait_c_re <= set_c_re[1];
        wait_c_im <= set_c_im[1];
        wait_d_re <= set_d_re[1];
        wait_d_im <= set_d_im[1];
      end else begin
        a_re[0] <= wait_a_re;
        a_im[0] <= wait_a_im;
        b_re[0] <= wait_b_re;
        b_im[0] <= wait_b_im;
        c_re[0] <= wait_c_re;
        c_im[0] <= wait_c_im;
        d_re[0] <= wait_d_re;
        d_im[0] <= wait_d_im;
      end
    end
  end

  // Finish the even outputs and round the odd ones, PAR outputs a cycle
  always_ff @(posedge clk) begin
    for (int h = 0; h < HALVES; h++) begin
      logic signed [WM-1:0] odd_re;
      logic signed [WM-1:0] odd_im;
      odd_re = WM'(d_re[h]) * WM'(181);
      odd_im = WM'(d_im[h]) * WM'(181);
      z_re[4*h] <= round_even((WE+1)'(a_re[h]) + (WE+1)'(b_re[h]));
      z_im[4*h] <= round_even((WE+1)'(a_im[h]) + (WE+1)'(b_im[h]));
      z_re[4*h+1] <= round_even((WE+1)'(a_re[h]) - (WE+1)'(b_re[h]));
      z_im[4*h+1] <= round_even((WE+1)'(a_im[h]) - (WE+1)'(b_im[h]));
      z_re[4*h+2] <= round_odd(c_re[h], odd_re);
      z_im[4*h+2] <= round_odd(c_im[h], odd_im);
      z_re[4*h+3] <= round_odd(c_re[h], -odd_re);
      z_im[4*h+3] <= round_odd(c_im[h], -odd_im);
    end
  end

  // Pack lanes
  always_comb begin
    for (int l = 0; l < PAR; l++) begin
      z[l*2*WO +: WO] = z_re[l];
      z[l*2*WO+WO +: WO] = z_im[l];
    end
  end

endmodule
