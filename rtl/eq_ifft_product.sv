// Complex product by a constant given as radix-4 Booth digits
module eq_ifft_product #(
  parameter int WX = 18,
  parameter int WS = 30,
  parameter int DROP = 0
) (
  input  logic clk,
  input  logic signed [WX-1:0] x_re,
  input  logic signed [WX-1:0] x_im,
  input  logic [20:0] w_re,
  input  logic [20:0] w_im,
  input  logic [20:0] cross_re,
  input  logic [20:0] cross_im,
  output logic signed [WS-DROP-1:0] lo_re,
  output logic signed [WS-DROP-1:0] lo_im,
  output logic signed [WS-9:0] hi_re,
  output logic signed [WS-9:0] hi_im
);

  // Digit k of a constant sits in bits [3 k + 2 : 3 k] as {neg, two, one}. The
  // caller registers the digits, so no recoding sits in front of the rows. The
  // results are the sums of digits 0 to 3 (lo) and 4 to 6 (hi, of weight 2^8),
  // both modulo 2^WS, which the caller joins. A caller that only adds the product
  // and rounds away more than 8 bits drops the low bits of lo (DROP up to 8),
  // since nothing carries out of them. The imaginary product takes the digits from
  // their own copy, cross, which a caller may drive from separate registers to
  // halve the fan-out.
  localparam int WR = WX + 1;

  function automatic logic signed [WR-1:0] row(input logic signed [WX-1:0] x, input logic [2:0] digit,
                                               input logic flip);
    logic signed [WR-1:0] magnitude;
    magnitude = digit[0] ? WR'(x) : (digit[1] ? WR'(x) <<< 1 : '0);
    return (digit[2] ^ flip) ? ~magnitude : magnitude;
  endfunction

  // Sum one half of x a w + x b v; negate flips the digits of v. Each row enters
  // with its sign bit inverted and without extension, and one constant takes away
  // 2^(WR - 1) for every row, which equals the sum of the sign extensions.
  function automatic logic signed [WS-1:0] half(input logic signed [WX-1:0] a, input logic [20:0] w,
                                                input logic signed [WX-1:0] b, input logic [20:0] v,
                                                input logic negate, input int first, input int count);
    logic signed [WS-1:0] total;
    logic [WR-1:0] row_a;
    logic [WR-1:0] row_b;
    total = '0;
    for (int k = 0; k < count; k++) begin
      total -= WS'(2) <<< (WR - 1 + 2 * k);
    end
    for (int k = first; k < first + count; k++) begin
      row_a = row(a, w[3*k +: 3], 1'b0);
      row_b = row(b, v[3*k +: 3], negate);
      row_a[WR-1] = ~row_a[WR-1];
      row_b[WR-1] = ~row_b[WR-1];
      total += (WS'(row_a) + WS'(w[3*k+2])) <<< (2 * (k - first));
      total += (WS'(row_b) + WS'(v[3*k+2] ^ negate)) <<< (2 * (k - first));
    end
    return total;
  endfunction

  // Register both halves of re = x_re w_re - x_im w_im and im = x_re w_im + x_im w_re
  always_ff @(posedge clk) begin
    lo_re <= (WS-DROP)'(half(x_re, w_re, x_im, w_im, 1'b1, 0, 4) >>> DROP);
    lo_im <= (WS-DROP)'(half(x_re, cross_im, x_im, cross_re, 1'b0, 0, 4) >>> DROP);
    hi_re <= (WS-8)'(half(x_re, w_re, x_im, w_im, 1'b1, 4, 3));
    hi_im <= (WS-8)'(half(x_re, cross_im, x_im, cross_re, 1'b0, 4, 3));
  end

endmodule
