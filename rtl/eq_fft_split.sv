// Real split of one bin pair
module eq_fft_split #(
  parameter int WA = 13,
  parameter int WX = 14,
  // Width of the split constant: 14, or 13 where it is never +4096
  parameter int WG = 14
) (
  input  logic clk,
  input  logic signed [WA-1:0] a_re,
  input  logic signed [WA-1:0] a_im,
  input  logic signed [WA-1:0] b_re,
  input  logic signed [WA-1:0] b_im,
  input  logic signed [13:0] g_re,
  input  logic signed [13:0] g_im,
  output logic signed [WX-1:0] lo_re,
  output logic signed [WX-1:0] lo_im,
  output logic signed [WX-1:0] hi_re,
  output logic signed [WX-1:0] hi_im
);

  localparam int WF = WA + 1;
  localparam int WGH = WG - 7;
  localparam int WP = WF + WGH + 2;
  localparam int WS = WF + 17;

  logic signed [WF-1:0] plus_re;
  logic signed [WF-1:0] plus_im;
  logic signed [WF-1:0] minus_re;
  logic signed [WF-1:0] minus_im;
  logic signed [13:0] g_held_re;
  logic signed [13:0] g_held_im;
  logic signed [WF-1:0] plus_held_re;
  logic signed [WF-1:0] plus_held_im;
  logic signed [WP-1:0] re_hi;
  logic signed [WP-1:0] re_lo;
  logic signed [WP-1:0] im_hi;
  logic signed [WP-1:0] im_lo;
  logic signed [WGH-1:0] gh_re;
  logic signed [WGH-1:0] gh_im;
  logic signed [7:0] gl_re;
  logic signed [7:0] gl_im;
  logic signed [WS-1:0] p_re;
  logic signed [WS-1:0] p_im;
  logic signed [WS-1:0] plus_up_re;
  logic signed [WS-1:0] plus_up_im;

  // Form F = A + conj(B) and G = A - conj(B)
  always_ff @(posedge clk) begin
    plus_re <= WF'(a_re) + WF'(b_re);
    plus_im <= WF'(a_im) - WF'(b_im);
    minus_re <= WF'(a_re) - WF'(b_re);
    minus_im <= WF'(a_im) + WF'(b_im);
    g_held_re <= g_re;
    g_held_im <= g_im;
  end

  // Multiply G by the split constant in two halves
  assign gh_re = g_held_re[WG-1:7];
  assign gh_im = g_held_im[WG-1:7];
  assign gl_re = {1'b0, g_held_re[6:0]};
  assign gl_im = {1'b0, g_held_im[6:0]};

  always_ff @(posedge clk) begin
    re_hi <= WP'(minus_re * gh_re) - WP'(minus_im * gh_im);
    re_lo <= WP'(minus_re * gl_re) - WP'(minus_im * gl_im);
    im_hi <= WP'(minus_re * gh_im) + WP'(minus_im * gh_re);
    im_lo <= WP'(minus_re * gl_im) + WP'(minus_im * gl_re);
    plus_held_re <= plus_re;
    plus_held_im <= plus_im;
  end

  // Round both bins of the pair; the partner uses conj(F) and -conj(G g)
  assign p_re = (WS'(re_hi) <<< 7) + WS'(re_lo);
  assign p_im = (WS'(im_hi) <<< 7) + WS'(im_lo);
  assign plus_up_re = WS'(plus_held_re) <<< 12;
  assign plus_up_im = WS'(plus_held_im) <<< 12;

  assign lo_re = WX'((plus_up_re + p_re + WS'(4096)) >>> 13);
  assign lo_im = WX'((plus_up_im + p_im + WS'(4096)) >>> 13);
  assign hi_re = WX'((plus_up_re - p_re + WS'(4096)) >>> 13);
  assign hi_im = WX'((p_im - plus_up_im + WS'(4096)) >>> 13);

endmodule
