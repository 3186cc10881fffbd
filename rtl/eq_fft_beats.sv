// Beat transform of the forward FFT
module eq_fft_beats #(
  parameter int WI = 6,
  parameter int PAR = 4,
  parameter int ZERO_BEATS = 0
) (
  input  logic clk,
  input  logic in_valid,
  input  logic [2:0] in_beat,
  input  logic [16*WI-1:0] in_data,
  input  logic [2:0] next_column,
  output logic signed [WI+3:0] u_re [PAR],
  output logic signed [WI+3:0] u_im [PAR],
  output logic signed [WI+2:0] sum_re [8],
  output logic signed [WI+2:0] sum_im [8]
);

  // Widths: a sum or difference s, d of beats a and a + 4 needs WI + 1 bits.
  // Four of them added with signs stay within 2^(WI+2), which only column 0
  // reaches, and that from below, so an even U, E and W = (Or + Oi, Oi - Or)
  // fit WI + 3 bits. An odd U is within 8 sqrt(2) 2^(WI-1), so WI + 4 bits.
  localparam int WP = WI + 1;
  localparam int WA = WI + 3;
  localparam int WU = WI + 4;
  localparam int WR = WA + 9;

  // Beats 0 to ZERO_BEATS - 1 are zero (0 or 2), so d[a] = -s[a] there and
  // only the later d are kept
  localparam int DS = 4 - ZERO_BEATS;

  logic signed [WI-1:0] z_re [8];
  logic signed [WI-1:0] z_im [8];
  logic signed [WP-1:0] s_re [8][4];
  logic signed [WP-1:0] s_im [8][4];
  logic signed [WP-1:0] d_re [8][DS];
  logic signed [WP-1:0] d_im [8][DS];
  logic signed [WP-1:0] s_next_re [8][4];
  logic signed [WP-1:0] s_next_im [8][4];
  logic signed [WP-1:0] d_next_re [8][DS];
  logic signed [WP-1:0] d_next_im [8][DS];

  logic pair;
  logic odd;
  logic [1:0] code [4];
  logic re_neg [4];
  logic im_neg [4];
  logic e_flip;
  logic lane_odd [PAR];
  logic lane_swap [PAR][2];
  logic lane_re_neg [PAR][4];
  logic lane_im_neg [PAR][4];
  logic lane_e_flip [PAR];
  logic odd_held;
  logic signed [WA-1:0] x_re [PAR];
  logic signed [WA-1:0] x_im [PAR];
  logic signed [WA-1:0] e_re [PAR];
  logic signed [WA-1:0] e_im [PAR];

  if (PAR != 4) begin : g_par_check
    $error("eq_fft_beats supports PAR = 4 only");
  end

  // Select and sign one adder input; the sign is added back as a carry
  function automatic logic signed [WA-1:0] term(input logic signed [WP-1:0] value, input logic negate);
    return WA'(value) ^ {WA{negate}};
  endfunction

  // Round an odd column: rnd(4096 E + 2896 W, 12) = (256 E + 128 + 181 W) >> 8,
  // with 181 W as five shifted rows
  function automatic logic signed [WU-1:0] round_odd(input logic signed [WA-1:0] e, input logic signed [WA-1:0] w);
    logic signed [WR-1:0] total;
    total = WR'($signed({e, 8'h80})) + (WR'(w) <<< 7) + (WR'(w) <<< 5) + (WR'(w) <<< 4) + (WR'(w) <<< 2) + WR'(w);
    return WU'(total >>> 8);
  endfunction

  // Unpack the beat: lane m carries z = (x[2m], x[2m+1])
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      z_re[m] = in_data[(2*m)*WI +: WI];
      z_im[m] = in_data[(2*m+1)*WI +: WI];
    end
  end

  // Pair beat a + 4 with beat a, which has reached slot 0
  assign pair = in_beat[2] && (int'(in_beat[1:0]) >= ZERO_BEATS);

  // Shift beats 0 to 3 in, then replace beat a by s = z[a] + z[a+4] and queue d = z[a] - z[a+4]
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      for (int a = 0; a < 3; a++) begin
        s_next_re[m][a] = s_re[m][a+1];
        s_next_im[m][a] = s_im[m][a+1];
      end
      for (int a = 0; a < DS - 1; a++) begin
        d_next_re[m][a] = d_re[m][a+1];
        d_next_im[m][a] = d_im[m][a+1];
      end
      s_next_re[m][3] = pair ? s_re[m][0] + WP'(z_re[m]) : WP'(z_re[m]);
      s_next_im[m][3] = pair ? s_im[m][0] + WP'(z_im[m]) : WP'(z_im[m]);
      d_next_re[m][DS-1] = s_re[m][0] - WP'(z_re[m]);
      d_next_im[m][DS-1] = s_im[m][0] - WP'(z_im[m]);
    end
  end

  // Skip the zero beats. The error transform reads -s[0] and -s[1] for odd
  // columns until the next window's beat 1, so s must not shift before beat 2.
  // In every cycle without a shift, swap lanes 2 l and 2 l + 1. The drain
  // starts with the odd lanes m in the cycle after beat 7 and alternates, so
  // lane 2 l + 1 always holds the lane that output lane l reads.
  always_ff @(posedge clk) begin
    if (in_valid && int'(in_beat) >= ZERO_BEATS) begin
      s_re <= s_next_re;
      s_im <= s_next_im;
    end else begin
      for (int m = 0; m < 8; m++) begin
        s_re[m] <= s_re[m^1];
        s_im[m] <= s_im[m^1];
      end
    end
    if (in_valid && pair) begin
      d_re <= d_next_re;
      d_im <= d_next_im;
    end else begin
      for (int m = 0; m < 8; m++) begin
        d_re[m] <= d_re[m^1];
        d_im[m] <= d_im[m^1];
      end
    end
  end

  // Sum column 0 of every lane for the column step that skips the twiddle.
  // Swap lanes 2 l and 2 l + 1 between beats like s, so that lane 2 l holds
  // the odd lane two cycles after beat 7 and the even lane after that.
  always_ff @(posedge clk) begin
    for (int m = 0; m < 8; m++) begin
      if (in_valid) begin
        sum_re[m] <= ((in_beat == 3'd0) ? WA'(0) : sum_re[m]) + WA'(z_re[m]);
        sum_im[m] <= ((in_beat == 3'd0) ? WA'(0) : sum_im[m]) + WA'(z_im[m]);
      end else begin
        sum_re[m] <= sum_re[m^1];
        sum_im[m] <= sum_im[m^1];
      end
    end
  end

  // Decode the next column. Even column c rotates s[a] by W8^(a c); odd
  // column c sums E from d[0] and d[2] rotated by W8^(2c), and W from d[1]
  // and d[3] rotated by W8^(a c - 1). Code k is a rotation by W8^(2k). The
  // odd column takes re and im of d[1] and d[3] in the four terms of W, with
  // signs re + im, im - re, -re - im, re - im for codes 0 to 3.
  always_comb begin
    odd = next_column[0];
    for (int a = 0; a < 4; a++) begin
      int power;
      power = odd ? ((a * int'(next_column) - 1) / 2) : (a * int'(next_column) / 2);
      code[a] = 2'(power);
    end
    e_flip = next_column[1];
    for (int a = 0; a < 4; a++) begin
      re_neg[a] = code[a][1];
      im_neg[a] = code[a][0] ^ code[a][1];
    end
    if (odd) begin
      for (int p = 0; p < 2; p++) begin
        re_neg[2*p] = code[2*p+1][0] ^ code[2*p+1][1] ^ (2 * p + 1 < ZERO_BEATS);
        re_neg[2*p+1] = code[2*p+1][1] ^ (2 * p + 1 < ZERO_BEATS);
        im_neg[2*p] = !code[2*p+1][1] ^ (2 * p + 1 < ZERO_BEATS);
        im_neg[2*p+1] = code[2*p+1][0] ^ code[2*p+1][1] ^ (2 * p + 1 < ZERO_BEATS);
      end
    end
  end

  // Register the read controls of each lane, to keep their fan-out small
  always_ff @(posedge clk) begin
    for (int l = 0; l < PAR; l++) begin
      lane_odd[l] <= odd;
      lane_e_flip[l] <= e_flip;
      for (int a = 0; a < 4; a++) begin
        lane_re_neg[l][a] <= re_neg[a];
        lane_im_neg[l][a] <= im_neg[a];
      end
    end
  end

  // Swap re and im only in terms 1 and 3; codes 0 and 2 of even columns never swap
  always_ff @(posedge clk) begin
    for (int l = 0; l < PAR; l++) begin
      lane_swap[l][0] <= code[1][0];
      lane_swap[l][1] <= code[3][0];
    end
  end

  // Form X (U of an even column, W of an odd one) and E of each lane
  always_ff @(posedge clk) begin
    for (int l = 0; l < PAR; l++) begin
      int m;
      logic signed [WA-1:0] re_in [4];
      logic signed [WA-1:0] im_in [4];
      logic signed [WP-1:0] diff_re [4];
      logic signed [WP-1:0] diff_im [4];
      logic diff_flip [4];
      m = 2 * l + 1;

      // Read d[a], or -s[a] for a zero beat
      for (int a = 0; a < 4; a++) begin
        if (a < ZERO_BEATS) begin
          diff_re[a] = s_re[m][a];
          diff_im[a] = s_im[m][a];
        end else begin
          diff_re[a] = d_re[m][a-ZERO_BEATS];
          diff_im[a] = d_im[m][a-ZERO_BEATS];
        end
        diff_flip[a] = (a < ZERO_BEATS);
      end

      if (lane_odd[l]) begin
        for (int p = 0; p < 2; p++) begin
          int a;
          a = 2 * p + 1;
          re_in[2*p] = term(diff_re[a], lane_re_neg[l][2*p]);
          re_in[2*p+1] = term(diff_im[a], lane_re_neg[l][2*p+1]);
          im_in[2*p] = term(diff_re[a], lane_im_neg[l][2*p]);
          im_in[2*p+1] = term(diff_im[a], lane_im_neg[l][2*p+1]);
        end
      end else begin
        // Rotations of s[a]: (re, im), (im, -re), (-re, -im), (-im, re)
        for (int a = 0; a < 4; a++) begin
          logic swap;
          swap = (a % 2 == 1) && lane_swap[l][a/2];
          re_in[a] = term(swap ? s_im[m][a] : s_re[m][a], lane_re_neg[l][a]);
          im_in[a] = term(swap ? s_re[m][a] : s_im[m][a], lane_im_neg[l][a]);
        end
      end

      x_re[l] <= re_in[0] + re_in[1] + re_in[2] + re_in[3] + WA'(lane_re_neg[l][0])
               + WA'(lane_re_neg[l][1]) + WA'(lane_re_neg[l][2]) + WA'(lane_re_neg[l][3]);
      x_im[l] <= im_in[0] + im_in[1] + im_in[2] + im_in[3] + WA'(lane_im_neg[l][0])
               + WA'(lane_im_neg[l][1]) + WA'(lane_im_neg[l][2]) + WA'(lane_im_neg[l][3]);
      e_re[l] <= term(diff_re[0], diff_flip[0]) + WA'(diff_flip[0])
               + term(diff_im[2], lane_e_flip[l]) + WA'(lane_e_flip[l]);
      e_im[l] <= term(diff_im[0], diff_flip[0]) + WA'(diff_flip[0])
               + term(diff_re[2], !lane_e_flip[l]) + WA'(!lane_e_flip[l]);
    end
    odd_held <= lane_odd[0];
  end

  // Round odd columns and pass even ones
  always_ff @(posedge clk) begin
    for (int l = 0; l < PAR; l++) begin
      if (odd_held) begin
        u_re[l] <= round_odd(e_re[l], x_re[l]);
        u_im[l] <= round_odd(e_im[l], x_im[l]);
      end else begin
        u_re[l] <= WU'(x_re[l]);
        u_im[l] <= WU'(x_im[l]);
      end
    end
  end

endmodule
