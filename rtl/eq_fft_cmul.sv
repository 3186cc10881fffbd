// Two-stage complex multiply by a twiddle
module eq_fft_cmul #(
  parameter int WX = 10,
  parameter int WY = 10,
  // Twiddle width: 14, or 13 where no twiddle is +4096
  parameter int WW = 14
) (
  input  logic clk,
  input  logic signed [WX-1:0] x_re,
  input  logic signed [WX-1:0] x_im,
  input  logic signed [13:0] w_re,
  input  logic signed [13:0] w_im,
  // Load the pass value into the output in place of the product
  input  logic pass,
  input  logic signed [WY-1:0] pass_re,
  input  logic signed [WY-1:0] pass_im,
  output logic signed [WY-1:0] y_re,
  output logic signed [WY-1:0] y_im
);

  localparam int WH = WW - 7;
  localparam int WP = WX + WH + 2;
  localparam int WS = WX + 16;

  logic signed [WH-1:0] wh_re;
  logic signed [WH-1:0] wh_im;
  logic signed [7:0] wl_re;
  logic signed [7:0] wl_im;
  logic signed [WP-1:0] re_hi;
  logic signed [WP-1:0] re_lo;
  logic signed [WP-1:0] im_hi;
  logic signed [WP-1:0] im_lo;
  logic signed [WS-1:0] sum_re;
  logic signed [WS-1:0] sum_im;

  // Split the twiddle into a signed high and an unsigned low half
  assign wh_re = w_re[WW-1:7];
  assign wh_im = w_im[WW-1:7];
  assign wl_re = {1'b0, w_re[6:0]};
  assign wl_im = {1'b0, w_im[6:0]};

  // Form the partial products of both halves
  always_ff @(posedge clk) begin
    re_hi <= WP'(x_re * wh_re) - WP'(x_im * wh_im);
    re_lo <= WP'(x_re * wl_re) - WP'(x_im * wl_im);
    im_hi <= WP'(x_re * wh_im) + WP'(x_im * wh_re);
    im_lo <= WP'(x_re * wl_im) + WP'(x_im * wl_re);
  end

  // Join the halves and round by 12 bits
  assign sum_re = (WS'(re_hi) <<< 7) + WS'(re_lo) + WS'(2048);
  assign sum_im = (WS'(im_hi) <<< 7) + WS'(im_lo) + WS'(2048);

  always_ff @(posedge clk) begin
    y_re <= pass ? pass_re : WY'(sum_re >>> 12);
    y_im <= pass ? pass_im : WY'(sum_im >>> 12);
  end

endmodule
