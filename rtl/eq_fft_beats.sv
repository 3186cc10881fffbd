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
  input  logic [2:0] read_column,
  input  logic read_half,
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
  localparam int S = 8 / PAR;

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
  logic signed [WP-1:0] bank_s_re [8][4];
  logic signed [WP-1:0] bank_s_im [8][4];
  logic signed [WP-1:0] bank_d_re [8][DS];
  logic signed [WP-1:0] bank_d_im [8][DS];

  logic pair;
  logic odd;
  logic [1:0] code [4];
  logic flip [4];
  logic swap [4];
  logic e_flip;
  logic odd_held;
  logic signed [WA-1:0] x_re [PAR];
  logic signed [WA-1:0] x_im [PAR];
  logic signed [WA-1:0] e_re [PAR];
  logic signed [WA-1:0] e_im [PAR];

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
  always_ff @(posedge clk) begin
    if (in_valid && int'(in_beat) >= ZERO_BEATS) begin
      s_re <= s_next_re;
      s_im <= s_next_im;
    end
    if (in_valid && pair) begin
      d_re <= d_next_re;
      d_im <= d_next_im;
    end
  end

  // Keep a copy for the drain at PAR 8, where the next window's beats arrive before it ends
  if (S == 1) begin : g_copy
    always_ff @(posedge clk) begin
      if (in_valid && in_beat == 3'd7) begin
        bank_s_re <= s_next_re;
        bank_s_im <= s_next_im;
        bank_d_re <= d_next_re;
        bank_d_im <= d_next_im;
      end
    end
  end else begin : g_live
    assign bank_s_re = s_re;
    assign bank_s_im = s_im;
    assign bank_d_re = d_re;
    assign bank_d_im = d_im;
  end

  // Sum column 0 of every lane for the column step that skips the twiddle (PAR 4)
  if (S == 2) begin : g_sum
    always_ff @(posedge clk) begin
      for (int m = 0; m < 8; m++) begin
        if (in_valid) begin
          sum_re[m] <= ((in_beat == 3'd0) ? WA'(0) : sum_re[m]) + WA'(z_re[m]);
          sum_im[m] <= ((in_beat == 3'd0) ? WA'(0) : sum_im[m]) + WA'(z_im[m]);
        end
      end
    end
  end else begin : g_no_sum
    assign sum_re = '{default: '0};
    assign sum_im = '{default: '0};
  end

  // Decode the column. Even column c rotates s[a] by W8^(a c); odd column c
  // sums E from d[0] and d[2] rotated by W8^(2c), and W from d[1] and d[3]
  // rotated by W8^(a c - 1). Code k is a rotation by W8^(2k).
  always_comb begin
    odd = read_column[0];
    for (int a = 0; a < 4; a++) begin
      int power;
      power = odd ? ((a * int'(read_column) - 1) / 2) : (a * int'(read_column) / 2);
      code[a] = 2'(power);
    end
    e_flip = read_column[1];
    for (int a = 0; a < 4; a++) begin
      swap[a] = code[a][0];
      flip[a] = code[a][1];
    end
  end

  // Form X (U of an even column, W of an odd one) and E of each lane
  always_ff @(posedge clk) begin
    for (int l = 0; l < PAR; l++) begin
      int m;
      logic signed [WA-1:0] re_in [4];
      logic signed [WA-1:0] im_in [4];
      logic re_neg [4];
      logic im_neg [4];
      logic signed [WP-1:0] diff_re [4];
      logic signed [WP-1:0] diff_im [4];
      logic diff_flip [4];
      m = l * S + int'(read_half);

      // Read d[a], or -s[a] for a zero beat
      for (int a = 0; a < 4; a++) begin
        if (a < ZERO_BEATS) begin
          diff_re[a] = bank_s_re[m][a];
          diff_im[a] = bank_s_im[m][a];
        end else begin
          diff_re[a] = bank_d_re[m][a-ZERO_BEATS];
          diff_im[a] = bank_d_im[m][a-ZERO_BEATS];
        end
        diff_flip[a] = (a < ZERO_BEATS);
      end

      if (odd) begin
        // W terms of d[1] and d[3]: re + im, im - re, -re - im, re - im for codes 0 to 3
        for (int p = 0; p < 2; p++) begin
          int a;
          a = 2 * p + 1;
          re_neg[2*p] = code[a][0] ^ code[a][1] ^ diff_flip[a];
          re_neg[2*p+1] = code[a][1] ^ diff_flip[a];
          im_neg[2*p] = !code[a][1] ^ diff_flip[a];
          im_neg[2*p+1] = code[a][0] ^ code[a][1] ^ diff_flip[a];
          re_in[2*p] = term(diff_re[a], re_neg[2*p]);
          re_in[2*p+1] = term(diff_im[a], re_neg[2*p+1]);
          im_in[2*p] = term(diff_re[a], im_neg[2*p]);
          im_in[2*p+1] = term(diff_im[a], im_neg[2*p+1]);
        end
      end else begin
        // Rotations of s[a]: (re, im), (im, -re), (-re, -im), (-im, re)
        for (int a = 0; a < 4; a++) begin
          re_neg[a] = flip[a];
          im_neg[a] = swap[a] ^ flip[a];
          re_in[a] = term(swap[a] ? bank_s_im[m][a] : bank_s_re[m][a], re_neg[a]);
          im_in[a] = term(swap[a] ? bank_s_re[m][a] : bank_s_im[m][a], im_neg[a]);
        end
      end

      x_re[l] <= re_in[0] + re_in[1] + re_in[2] + re_in[3]
               + WA'(re_neg[0]) + WA'(re_neg[1]) + WA'(re_neg[2]) + WA'(re_neg[3]);
      x_im[l] <= im_in[0] + im_in[1] + im_in[2] + im_in[3]
               + WA'(im_neg[0]) + WA'(im_neg[1]) + WA'(im_neg[2]) + WA'(im_neg[3]);
      e_re[l] <= term(diff_re[0], diff_flip[0]) + WA'(diff_flip[0]) + term(diff_im[2], e_flip) + WA'(e_flip);
      e_im[l] <= term(diff_im[0], diff_flip[0]) + WA'(diff_flip[0]) + term(diff_re[2], !e_flip) + WA'(!e_flip);
    end
    odd_held <= odd;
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
