// Two-stage complex multiply by a twiddle of the inverse transform
module eq_ifft_twiddle #(
  parameter int WX = 18,
  parameter int WY = 18
) (
  input  logic clk,
  input  logic signed [WX-1:0] x_re,
  input  logic signed [WX-1:0] x_im,
  input  logic signed [13:0] w_re,
  input  logic signed [13:0] w_im,
  input  logic signed [13:0] cross_re,
  input  logic signed [13:0] cross_im,
  output logic signed [WY-1:0] y_re,
  output logic signed [WY-1:0] y_im
);

  // |w| <= 4096 over the table, so the dot products fit WX + 13 bits. The
  // imaginary product takes the twiddle from its own copy, cross.
  localparam int WP = WX + 13;

  logic signed [WP-1:0] product_re;
  logic signed [WP-1:0] product_im;

  // Form both dot products
  always_ff @(posedge clk) begin
    product_re <= WP'(x_re * w_re) - WP'(x_im * w_im);
    product_im <= WP'(x_re * cross_im) + WP'(x_im * cross_re);
  end

  // Round by 12 bits
  always_ff @(posedge clk) begin
    y_re <= WY'((product_re + WP'(2048)) >>> 12);
    y_im <= WY'((product_im + WP'(2048)) >>> 12);
  end

endmodule
