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

  // |Hr Xr| + |Hi Xi| <= 2^31, plus the rounding half, needs 33 bits
  localparam int W = 33;
  localparam logic [W-1:0] HALF = W'(1) << 13;

  // Carry-save rows left by the tree; the third saves a full-adder level in the tree stage
  localparam int TREE_ROWS = 3;

  if (PAR != 4) begin : par_check
    $error("eq_binmul: only PAR = 4 is supported");
  end

  // H = sat(rnd(c, 5), 18): the floor, plus the rounding bit unless the floor is already the largest gain
  function automatic logic [17:0] gain_of(logic [22:0] coef);
    return coef[22:5] + 18'(coef[4] && coef[22:5] != 18'h1ffff);
  endfunction

  logic valid_1;
  logic [5:3] valid_pipe;
  logic [2:0] step_1;
  logic [5:2][2:0] step_pipe;
  logic sub_1;
  logic [5:3] sub_pipe;
  logic word0_2;
  logic word0_3;
  logic [3:1][PAR*28-1:0] x_pipe;
  logic [17:0] gain64;

  // Step tags
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
      ca_ren <= 1'b0;
      valid_pipe <= '0;
      y_valid <= 1'b0;
    end else begin
      valid_1 <= x_valid;
      ca_ren <= valid_1;
      valid_pipe <= {valid_pipe[4:3], ca_ren};
      y_valid <= valid_pipe[5];
    end
  end

  always_ff @(posedge clk) begin
    step_1 <= x_step;
    sub_1 <= x_sub;
    ca_addr <= COL_ORDER[step_1];
    ca_sub <= sub_1;
    step_pipe <= {step_pipe[4:2], step_1};
    sub_pipe <= {sub_pipe[4:3], ca_sub};
    y_step <= step_pipe[5];
    y_sub <= sub_pipe[5];
    word0_3 <= word0_2;
  end

  assign word0_2 = ca_addr == 3'd0 && !ca_sub;

  // Delay the spectrum to the registered gains
  always_ff @(posedge clk) begin
    x_pipe <= {x_pipe[2:1], x_data};
  end

  // Sample bin 64 with the step-0 read address
  always_ff @(posedge clk) begin
    if (ca_ren && word0_2) begin
      gain64 <= gain_of(h64a[22:0]);
    end
  end

  // Lanes
  for (genvar l = 0; l < PAR; l++) begin : lane
    logic [45:0] coef;
    logic [17:0] gain_re_d;
    logic [17:0] gain_im_d;
    logic [17:0] gain_re;
    logic [17:0] gain_im;
    logic [13:0] x_re;
    logic [13:0] x_im_masked;
    logic [13:0] x_cross;
    logic [6:0] re_one_d;
    logic [6:0] re_two_d;
    logic [6:0] re_neg_d;
    logic [6:0] im_one_d;
    logic [6:0] im_two_d;
    logic [6:0] im_neg_d;
    logic [6:0] re_one_q;
    logic [6:0] re_two_q;
    logic [6:0] re_neg_q;
    logic [6:0] im_one_q;
    logic [6:0] im_two_q;
    logic [6:0] im_neg_q;
    logic [6:0] cross_one_q;
    logic [6:0] cross_two_q;
    logic [6:0] cross_neg_q;
    logic [1:0][17:0] mult;
    logic [1:0][6:0] re_one;
    logic [1:0][6:0] re_two;
    logic [1:0][6:0] re_neg;
    logic [1:0][6:0] im_one;
    logic [1:0][6:0] im_two;
    logic [1:0][6:0] im_neg;
    logic [0:0][W-1:0] no_extra;
    logic [TREE_ROWS-1:0][W-1:0] re_rows;
    logic [TREE_ROWS-1:0][W-1:0] im_rows;
    logic [1:0][W-1:0] re_pair;
    logic [1:0][W-1:0] im_pair;
    logic [W-1:0] re_total;
    logic [W-1:0] im_total;
    logic [15:0] y_re;
    logic [15:0] y_im;

    assign coef = ca_rdata[l*46 +: 46];
    assign gain_re_d = gain_of(coef[22:0]);

    // Recode the spectrum into Booth digits as it enters the last delay register
    eq_cmul_booth u_booth_re (
      .x(x_re),
      .negate(1'b0),
      .one(re_one_d),
      .two(re_two_d),
      .neg(re_neg_d)
    );

    eq_cmul_booth u_booth_im (
      .x(x_im_masked),
      .negate(1'b0),
      .one(im_one_d),
      .two(im_two_d),
      .neg(im_neg_d)
    );

    always_ff @(posedge clk) begin
      re_one_q <= re_one_d;
      re_two_q <= re_two_d;
      re_neg_q <= re_neg_d;
      im_one_q <= im_one_d;
      im_two_q <= im_two_d;
      im_neg_q <= im_neg_d;
    end

    if (l == 0) begin : first
      logic [6:0] cross_one_d;
      logic [6:0] cross_two_d;
      logic [6:0] cross_neg_d;

      // Word 0 multiplies bin 0 by H[0].re and bin 64 by H[64].re
      assign gain_im_d = word0_3 ? gain64 : gain_of(coef[45:23]);
      assign x_re = x_pipe[3][13:0];
      assign x_im_masked = word0_3 ? 14'd0 : x_pipe[3][27:14];
      assign x_cross = word0_3 ? x_pipe[3][27:14] : x_pipe[3][13:0];

      eq_cmul_booth u_booth_cross (
        .x(x_cross),
        .negate(1'b0),
        .one(cross_one_d),
        .two(cross_two_d),
        .neg(cross_neg_d)
      );

      always_ff @(posedge clk) begin
        cross_one_q <= cross_one_d;
        cross_two_q <= cross_two_d;
        cross_neg_q <= cross_neg_d;
      end
    end else begin : other
      assign gain_im_d = gain_of(coef[45:23]);
      assign x_re = x_pipe[3][l*28 +: 14];
      assign x_im_masked = x_pipe[3][l*28 + 14 +: 14];
      assign x_cross = x_re;
      assign cross_one_q = re_one_q;
      assign cross_two_q = re_two_q;
      assign cross_neg_q = re_neg_q;
    end

    // Register the rounded gains of the read word
    always_ff @(posedge clk) begin
      gain_re <= gain_re_d;
      gain_im <= gain_im_d;
    end

    assign mult[0] = gain_re;
    assign mult[1] = gain_im;
    assign no_extra = '0;

    // Real part: Hr Xr - Hi Xi
    assign re_one = {im_one_q, re_one_q};
    assign re_two = {im_two_q, re_two_q};
    assign re_neg = {~im_neg_q, re_neg_q};

    eq_cmul_dot #(
      .WM(18),
      .WX(14),
      .W(W),
      .EXTRA(0),
      .OUT(TREE_ROWS),
      .REGISTER(1'b1),
      .OFFSET(HALF)
    ) u_re (
      .clk(clk),
      .m(mult),
      .one(re_one),
      .two(re_two),
      .neg(re_neg),
      .extra(no_extra),
      .reduced(re_rows)
    );

    // Imaginary part: Hr Xi + Hi Xr
    assign im_one = {cross_one_q, im_one_q};
    assign im_two = {cross_two_q, im_two_q};
    assign im_neg = {cross_neg_q, im_neg_q};

    eq_cmul_dot #(
      .WM(18),
      .WX(14),
      .W(W),
      .EXTRA(0),
      .OUT(TREE_ROWS),
      .REGISTER(1'b1),
      .OFFSET(HALF)
    ) u_im (
      .clk(clk),
      .m(mult),
      .one(im_one),
      .two(im_two),
      .neg(im_neg),
      .extra(no_extra),
      .reduced(im_rows)
    );

    // Resolve, round and saturate
    eq_cmul_csa #(
      .ROWS(TREE_ROWS),
      .OUT(2),
      .W(W)
    ) u_re_final (
      .clk(clk),
      .rows(re_rows),
      .reduced(re_pair)
    );

    eq_cmul_csa #(
      .ROWS(TREE_ROWS),
      .OUT(2),
      .W(W)
    ) u_im_final (
      .clk(clk),
      .rows(im_rows),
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
