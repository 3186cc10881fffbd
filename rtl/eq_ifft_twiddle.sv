// Two-stage complex multiply by a twiddle of the inverse transform
module eq_ifft_twiddle #(
  parameter int WX = 18,
  parameter int WY = 18
) (
  input  logic clk,
  input  logic signed [WX-1:0] x_re,
  input  logic signed [WX-1:0] x_im,
  input  logic [20:0] w_re,
  input  logic [20:0] w_im,
  input  logic [20:0] cross_re,
  input  logic [20:0] cross_im,
  output logic signed [WY-1:0] y_re,
  output logic signed [WY-1:0] y_im
);

  // The rounded result fits WY bits, so the products wrap at WY + 12 bits, and
  // the low 8 bits of the products do not reach it
  localparam int WS = WY + 12;

  logic signed [WS-9:0] low_re;
  logic signed [WS-9:0] low_im;
  logic signed [WS-9:0] high_re;
  logic signed [WS-9:0] high_im;
  logic signed [WS-1:0] sum_re;
  logic signed [WS-1:0] sum_im;

  // Form both dot products in halves
  eq_ifft_product #(
    .WX(WX),
    .WS(WS),
    .DROP(8)
  ) u_product (
    .clk(clk),
    .x_re(x_re),
    .x_im(x_im),
    .w_re(w_re),
    .w_im(w_im),
    .cross_re(cross_re),
    .cross_im(cross_im),
    .lo_re(low_re),
    .lo_im(low_im),
    .hi_re(high_re),
    .hi_im(high_im)
  );

  // Join the halves and round by 12 bits
  assign sum_re = ((WS'(high_re) + WS'(low_re)) <<< 8) + WS'(2048);
  assign sum_im = ((WS'(high_im) + WS'(low_im)) <<< 8) + WS'(2048);

  always_ff @(posedge clk) begin
    y_re <= sum_re[WS-1:12];
    y_im <= sum_im[WS-1:12];
  end

endmodule
