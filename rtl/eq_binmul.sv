// Spectral bin multiply
module eq_binmul
  import eq_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic x_valid,
  input  logic [2:0] x_step,
  input  logic x_sub,
  input  logic [PAR*28-1:0] x_data,
  output logic ca_ren,
  output logic [2:0] ca_addr,
  output logic ca_sub,
  input  logic [PAR*46-1:0] ca_rdata,
  input  logic [45:0] h64a,
  output logic y_valid,
  output logic [2:0] y_step,
  output logic y_sub,
  output logic [PAR*32-1:0] y_data
);

  localparam int W = 33;
  localparam int SPLIT = 3;
  localparam logic [W-1:0] HALF = W'(1) << 13;
  localparam logic [W-1:0] ROW_TOP = W'(1) << 13;
  localparam logic [17:0] GAIN_MAX = 18'h1ffff;

  logic valid_1;
  logic valid_3;
  logic valid_4;
  logic [2:0] step_1;
  logic [2:0] step_2;
  logic [2:0] step_3;
  logic [2:0] step_4;
  logic sub_1;
  logic sub_3;
  logic sub_4;
  logic word0_2;
  logic word0_3;
  logic [PAR*28-1:0] x_1;
  logic [PAR*28-1:0] x_2;
  logic [17:0] gain64;
  logic round64;

  // Step tags
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
      ca_ren <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      y_valid <= 1'b0;
    end else begin
      valid_1 <= x_valid;
      ca_ren <= valid_1;
      valid_3 <= ca_ren;
      valid_4 <= valid_3;
      y_valid <= valid_4;
    end
  end

  always_ff @(posedge clk) begin
    step_1 <= x_step;
    sub_1 <= x_sub;
    ca_addr <= COL_ORDER[step_1];
    ca_sub <= sub_1;
    step_2 <= step_1;
    step_3 <= step_2;
    step_4 <= step_3;
    y_step <= step_4;
    sub_3 <= ca_sub;
    sub_4 <= sub_3;
    y_sub <= sub_4;
    word0_3 <= word0_2;
  end

  assign word0_2 = ca_addr == 3'd0 && !ca_sub;

  // Delay the spectrum to the coefficient read data
  always_ff @(posedge clk) begin
    x_1 <= x_data;
    x_2 <= x_1;
  end

  // Sample bin 64 with the step-0 read address, its rounding bit apart like that of every other gain
  always_ff @(posedge clk) begin
    if (ca_ren && word0_2) begin
      gain64 <= h64a[22:5];
      round64 <= h64a[4] && h64a[22:5] != GAIN_MAX;
    end
  end

  // Lanes
  for (genvar l = 0; l < PAR; l++) begin : lane
    logic [45:0] coef;
    logic [13:0] x_re;
    logic [13:0] x_im_masked;
    logic [13:0] x_cross;
    logic word0;
    logic [17:0] gain_re;
    logic [17:0] gain_im;
    logic round_re;
    logic round_im;
    logic [1:0][17:0] mult;
    logic [1:0][6:0] re_one;
    logic [1:0][6:0] re_two;
    logic [1:0][6:0] re_neg;
    logic [1:0][6:0] im_one;
    logic [1:0][6:0] im_two;
    logic [1:0][6:0] im_neg;
    logic [1:0][W-1:0] re_extra;
    logic [1:0][W-1:0] im_extra;
    logic [SPLIT-1:0][W-1:0] re_part_q;
    logic [SPLIT-1:0][W-1:0] im_part_q;
    logic [1:0][W-1:0] re_pair;
    logic [1:0][W-1:0] im_pair;
    logic [W-1:0] re_total;
    logic [W-1:0] im_total;
    logic [15:0] y_re;
    logic [15:0] y_im;

    assign coef = ca_rdata[l*46 +: 46];

    // Word 0 multiplies bin 0 by H[0].re and bin 64 by H[64].re; prepare its operands a cycle early
    if (l == 0) begin : first
      assign word0 = word0_3;

      always_ff @(posedge clk) begin
        x_re <= x_2[13:0];
        x_im_masked <= word0_2 ? 14'd0 : x_2[27:14];
        x_cross <= word0_2 ? x_2[27:14] : x_2[13:0];
      end
    end else begin : other
      assign word0 = 1'b0;
      assign x_cross = x_re;

      always_ff @(posedge clk) begin
        x_re <= x_2[l*28 +: 14];
        x_im_masked <= x_2[l*28 + 14 +: 14];
      end
    end

    // Split each gain into its floor and the rounding bit
    assign gain_re = coef[22:5];
    assign round_re = coef[4] && coef[22:5] != GAIN_MAX;
    assign gain_im = word0 ? gain64 : coef[45:28];
    assign round_im = word0 ? round64 : coef[27] && coef[45:28] != GAIN_MAX;

    assign mult[0] = gain_re;
    assign mult[1] = gain_im;

    // Real part: Hr Xr - Hi Xi
    eq_cmul_booth u_re_0 (
      .x(x_re),
      .negate(1'b0),
      .one(re_one[0]),
      .two(re_two[0]),
      .neg(re_neg[0])
    );

    eq_cmul_booth u_re_1 (
      .x(x_im_masked),
      .negate(1'b1),
      .one(re_one[1]),
      .two(re_two[1]),
      .neg(re_neg[1])
    );

    // Add the rounding bits of the gains as rows of X, top bits inverted; the offsets hold the rounding half,
    // less the weights of those two top bits, plus the one that completes the negated row
    assign re_extra[0] = W'({!(x_re[13] && round_re), x_re[12:0] & {13{round_re}}});
    assign re_extra[1] = W'({x_im_masked[13] && round_im, ~(x_im_masked[12:0] & {13{round_im}})});

    eq_cmul_dot #(
      .WM(18),
      .WX(14),
      .W(W),
      .EXTRA(2),
      .OUT(SPLIT),
      .LATE(2),
      .EXTRA_WIDTH(14),
      .REGISTER(1'b1),
      .OFFSET(HALF - 2 * ROW_TOP + W'(1))
    ) u_re (
      .clk(clk),
      .m(mult),
      .one(re_one),
      .two(re_two),
      .neg(re_neg),
      .extra(re_extra),
      .reduced(re_part_q)
    );

    // Imaginary part: Hr Xi + Hi Xr
    eq_cmul_booth u_im_0 (
      .x(x_im_masked),
      .negate(1'b0),
      .one(im_one[0]),
      .two(im_two[0]),
      .neg(im_neg[0])
    );

    eq_cmul_booth u_im_1 (
      .x(x_cross),
      .negate(1'b0),
      .one(im_one[1]),
      .two(im_two[1]),
      .neg(im_neg[1])
    );

    assign im_extra[0] = W'({!(x_im_masked[13] && round_re), x_im_masked[12:0] & {13{round_re}}});
    assign im_extra[1] = W'({!(x_cross[13] && round_im), x_cross[12:0] & {13{round_im}}});

    eq_cmul_dot #(
      .WM(18),
      .WX(14),
      .W(W),
      .EXTRA(2),
      .OUT(SPLIT),
      .LATE(2),
      .EXTRA_WIDTH(14),
      .REGISTER(1'b1),
      .OFFSET(HALF - 2 * ROW_TOP)
    ) u_im (
      .clk(clk),
      .m(mult),
      .one(im_one),
      .two(im_two),
      .neg(im_neg),
      .extra(im_extra),
      .reduced(im_part_q)
    );

    // Finish the sums, round and saturate
    eq_cmul_csa #(
      .ROWS(SPLIT),
      .OUT(2),
      .W(W)
    ) u_re_final (
      .clk(clk),
      .rows(re_part_q),
      .reduced(re_pair)
    );

    eq_cmul_csa #(
      .ROWS(SPLIT),
      .OUT(2),
      .W(W)
    ) u_im_final (
      .clk(clk),
      .rows(im_part_q),
      .reduced(im_pair)
    );

    assign re_total = re_pair[0] + re_pair[1];
    assign im_total = im_pair[0] + im_pair[1];

    eq_cmul_sat #(
      .WI(W - 14),
      .WO(16)
    ) u_sat_re (
      .value(re_total[W-1:14]),
      .result(y_re)
    );

    eq_cmul_sat #(
      .WI(W - 14),
      .WO(16)
    ) u_sat_im (
      .value(im_total[W-1:14]),
      .result(y_im)
    );

    always_ff @(posedge clk) begin
      y_data[l*32 +: 32] <= {y_im, y_re};
    end
  end

endmodule
