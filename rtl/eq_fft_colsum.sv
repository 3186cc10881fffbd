// Eight-point rotated column sum over two half columns
module eq_fft_colsum #(
  parameter int WI = 10,
  parameter int WO = 13
) (
  input  logic clk,
  input  logic en,
  input  logic odd,
  input  logic [4*2*WI-1:0] v,
  output logic [8*2*WO-1:0] z
);

  // Widths: the four-point sums of one parity grow by two bits, and W of an
  // odd output, which sums four of their components, by three
  localparam int WS = WI + 1;
  localparam int WE = WI + 2;
  localparam int WW = WI + 3;
  localparam int WM = WW + 10;
  // 181 W needs 8 bits more than W, since 181 < 2^8
  localparam int WT = WW + 8;

  logic signed [WI-1:0] v_re [4];
  logic signed [WI-1:0] v_im [4];
  logic signed [WS-1:0] sum_re [2];
  logic signed [WS-1:0] sum_im [2];
  logic signed [WS-1:0] dif_re [2];
  logic signed [WS-1:0] dif_im [2];
  logic signed [WE-1:0] y_re [4];
  logic signed [WE-1:0] y_im [4];
  logic signed [WE-1:0] ev_re [4];
  logic signed [WE-1:0] ev_im [4];
  logic signed [WE-1:0] od_re [2];
  logic signed [WE-1:0] od_im [2];
  logic signed [WW-1:0] w_re [2];
  logic signed [WW-1:0] w_im [2];
  logic signed [WT-1:0] w181_re [2];
  logic signed [WT-1:0] w181_im [2];
  logic load;
  logic signed [WO-1:0] z_re [8];
  logic signed [WO-1:0] z_im [8];

  // Round an odd output: rnd(4096 E + 2896 W, 12) = (256 E + 128 + 181 W) >> 8
  function automatic logic signed [WO-1:0] round_odd(input logic signed [WE-1:0] even, input logic signed [WM-1:0] odd_part);
    logic signed [WM-1:0] total;
    total = WM'($signed({even, 8'h80})) + odd_part;
    return WO'(total >>> 8);
  endfunction

  // Scale W by 181 once for both signs
  function automatic logic signed [WM-1:0] times181(input logic signed [WW-1:0] value);
    return (WM'(value) <<< 7) + (WM'(value) <<< 5) + (WM'(value) <<< 4) + (WM'(value) <<< 2) + WM'(value);
  endfunction

  // Unpack lanes m' = 0 to 3, which carry m = 2 m' or 2 m' + 1
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      v_re[l] = v[l*2*WI +: WI];
      v_im[l] = v[l*2*WI+WI +: WI];
    end
  end

  // Four-point transform of one parity: y[q] = sum v[m'] (-j)^(m' q)
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      sum_re[l] = WS'(v_re[l]) + WS'(v_re[l+2]);
      sum_im[l] = WS'(v_im[l]) + WS'(v_im[l+2]);
      dif_re[l] = WS'(v_re[l]) - WS'(v_re[l+2]);
      dif_im[l] = WS'(v_im[l]) - WS'(v_im[l+2]);
    end
    y_re[0] = WE'(sum_re[0]) + WE'(sum_re[1]);
    y_im[0] = WE'(sum_im[0]) + WE'(sum_im[1]);
    y_re[2] = WE'(sum_re[0]) - WE'(sum_re[1]);
    y_im[2] = WE'(sum_im[0]) - WE'(sum_im[1]);
    y_re[1] = WE'(dif_re[0]) + WE'(dif_im[1]);
    y_im[1] = WE'(dif_im[0]) - WE'(dif_re[1]);
    y_re[3] = WE'(dif_re[0]) - WE'(dif_im[1]);
    y_im[3] = WE'(dif_im[0]) + WE'(dif_re[1]);
  end

  // Keep Od[0] and Od[2] of the odd half, which comes first
  always_ff @(posedge clk) begin
    if (en && odd) begin
      od_re[0] <= y_re[0];
      od_im[0] <= y_im[0];
      od_re[1] <= y_re[2];
      od_im[1] <= y_im[2];
    end
    load <= en && !odd;
  end

  // Form W of Od[1] and -j Od[3] straight from the differences. W is read
  // only in the next cycle and the even half only in the one after, so these
  // registers load in every cycle and need no enable.
  always_ff @(posedge clk) begin
    w_re[0] <= WW'(dif_re[0]) + WW'(dif_im[0]) + WW'(dif_im[1]) - WW'(dif_re[1]);
    w_im[0] <= WW'(dif_im[0]) - WW'(dif_re[0]) - WW'(dif_re[1]) - WW'(dif_im[1]);
    w_re[1] <= WW'(dif_im[0]) - WW'(dif_re[0]) + WW'(dif_re[1]) + WW'(dif_im[1]);
    w_im[1] <= WW'(dif_im[1]) - WW'(dif_re[0]) - WW'(dif_im[0]) - WW'(dif_re[1]);
  end

  // Hold the even half, and scale W by 181 in the same cycle
  always_ff @(posedge clk) begin
    ev_re <= y_re;
    ev_im <= y_im;
    for (int l = 0; l < 2; l++) begin
      w181_re[l] <= WT'(times181(w_re[l]));
      w181_im[l] <= WT'(times181(w_im[l]));
    end
  end

  // Combine: Z[r] = Ev[r mod 4] + W8^r Od[r mod 4], the odd r rounded once
  always_ff @(posedge clk) begin
    if (load) begin
      z_re[0] <= WO'(ev_re[0]) + WO'(od_re[0]);
      z_im[0] <= WO'(ev_im[0]) + WO'(od_im[0]);
      z_re[4] <= WO'(ev_re[0]) - WO'(od_re[0]);
      z_im[4] <= WO'(ev_im[0]) - WO'(od_im[0]);
      z_re[2] <= WO'(ev_re[2]) + WO'(od_im[1]);
      z_im[2] <= WO'(ev_im[2]) - WO'(od_re[1]);
      z_re[6] <= WO'(ev_re[2]) - WO'(od_im[1]);
      z_im[6] <= WO'(ev_im[2]) + WO'(od_re[1]);
      z_re[1] <= round_odd(ev_re[1], WM'(w181_re[0]));
      z_im[1] <= round_odd(ev_im[1], WM'(w181_im[0]));
      z_re[5] <= round_odd(ev_re[1], -WM'(w181_re[0]));
      z_im[5] <= round_odd(ev_im[1], -WM'(w181_im[0]));
      z_re[3] <= round_odd(ev_re[3], WM'(w181_re[1]));
      z_im[3] <= round_odd(ev_im[3], WM'(w181_im[1]));
      z_re[7] <= round_odd(ev_re[3], -WM'(w181_re[1]));
      z_im[7] <= round_odd(ev_im[3], -WM'(w181_im[1]));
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
