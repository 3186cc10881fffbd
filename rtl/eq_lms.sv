// Block LMS coefficient updater
module eq_lms
  import eq_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic ee_valid,
  input  logic [2:0] ee_step,
  input  logic ee_sub,
  input  logic [PAR*32-1:0] ee_data,
  output logic sr_en,
  output logic [2:0] sr_addr,
  output logic sr_sub,
  input  logic [PAR*28-1:0] sr_rdata,
  output logic cb_ren,
  output logic [2:0] cb_addr,
  output logic cb_sub,
  input  logic [PAR*46-1:0] cb_rdata,
  input  logic [45:0] h64b,
  input  logic [3:0] step,
  input  logic freeze,
  output logic w_en,
  output logic [2:0] w_addr,
  output logic w_sub,
  output logic [PAR*46-1:0] w_data,
  output logic w64_en,
  output logic [45:0] w64_data
);

  localparam int W = 31;
  localparam int DIGITS = D_SR_READ + 2;
  localparam int SUBTRACT = DIGITS + 3;
  localparam int LAST = D_CWRITE;
  localparam int W64_DELAY = T_W64 - T_CWRITE;

  if (PAR != 4) begin : par_check
    $error("eq_lms: only PAR = 4 is supported");
  end

  if (SUBTRACT != D_CB_READ + 2 || LAST != SUBTRACT + 2) begin : schedule_check
    $error("eq_lms: the update does not meet the copy-B read data");
  end

  logic first;
  logic [3:0] window_step;
  logic window_freeze;
  logic [3:0] element_step;
  logic element_write;
  logic [LAST:1] valid_pipe;
  logic [LAST:1] write_pipe;
  logic [LAST:1][2:0] column_pipe;
  logic [LAST:1] sub_pipe;
  logic [LAST:1] word0_pipe;
  logic [DIGITS+1:1][3:0] step_pipe;
  logic [W64_DELAY:1] w64_pipe;
  logic [DIGITS:1][PAR*32-1:0] e_pipe;
  logic [23:0] g64;
  logic [23:0] g64_q;
  logic [45:0] w64_word;
  logic [24:0] diff64;
  logic [22:0] new64;

  // Sample step and freeze at the first element of a window
  assign first = ee_valid && ee_step == 3'd0 && !ee_sub;
  assign element_step = first ? step : window_step;
  assign element_write = ee_valid && !(first ? freeze : window_freeze);

  always_ff @(posedge clk) begin
    if (rst) begin
      window_step <= STEP_RESET;
      window_freeze <= 1'b1;
    end else if (first) begin
      window_step <= step;
      window_freeze <= freeze;
    end
  end

  // Element control
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
      write_pipe <= '0;
      w64_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LAST-1:1], ee_valid};
      write_pipe <= {write_pipe[LAST-1:1], element_write};
      w64_pipe <= {w64_pipe[W64_DELAY-1:1], write_pipe[LAST] && word0_pipe[LAST]};
    end
  end

  always_ff @(posedge clk) begin
    column_pipe <= {column_pipe[LAST-1:1], COL_ORDER[ee_step]};
    sub_pipe <= {sub_pipe[LAST-1:1], ee_sub};
    word0_pipe <= {word0_pipe[LAST-1:1], ee_step == 3'd0 && !ee_sub};
    step_pipe <= {step_pipe[DIGITS:1], element_step};
  end

  assign sr_en = valid_pipe[D_SR_READ];
  assign sr_addr = column_pipe[D_SR_READ];
  assign sr_sub = sub_pipe[D_SR_READ];
  assign cb_ren = valid_pipe[D_CB_READ];
  assign cb_addr = column_pipe[D_CB_READ];
  assign cb_sub = sub_pipe[D_CB_READ];
  assign w_en = write_pipe[LAST];
  assign w_addr = column_pipe[LAST];
  assign w_sub = sub_pipe[LAST];
  assign w64_en = w64_pipe[W64_DELAY];
  assign w64_data = w64_word;

  // Hold the error spectrum until the stored spectrum is recoded
  always_ff @(posedge clk) begin
    e_pipe <= {e_pipe[DIGITS-1:1], ee_data};
  end

  // Lanes
  for (genvar l = 0; l < PAR; l++) begin : lane
    logic [15:0] e_re;
    logic [15:0] e_im;
    logic [13:0] x_re;
    logic [13:0] x_im;
    logic word0_write;
    logic [13:0] x_im_masked;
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
    logic [1:0][15:0] re_mult;
    logic [1:0][15:0] im_mult;
    logic [1:0][6:0] re_one;
    logic [1:0][6:0] re_two;
    logic [1:0][6:0] re_neg;
    logic [1:0][6:0] im_one;
    logic [1:0][6:0] im_two;
    logic [1:0][6:0] im_neg;
    logic [3:0] row_step;
    logic [3:0] shift_step;
    logic [0:0][W-1:0] half;
    logic [1:0][W-1:0] re_pair;
    logic [1:0][W-1:0] im_pair;
    logic [2:0][W-1:0] re_part_q;
    logic [2:0][W-1:0] im_part_q;
    logic [W-1:0] re_total;
    logic [W-1:0] im_total;
    logic signed [28:0] re_quarter;
    logic signed [28:0] im_quarter;
    logic [28:0] re_scaled;
    logic [28:0] im_scaled;
    logic [23:0] re_limited;
    logic [23:0] im_limited;
    logic [23:0] re_update;
    logic [23:0] im_update;
    logic [45:0] coef;
    logic [24:0] re_diff;
    logic [24:0] im_diff;
    logic [22:0] re_new;
    logic [22:0] im_new;

    assign e_re = e_pipe[DIGITS][l*32 +: 16];
    assign e_im = e_pipe[DIGITS][l*32 + 16 +: 16];
    assign x_re = sr_rdata[l*28 +: 14];
    assign x_im = sr_rdata[l*28 + 14 +: 14];

    // Recode the stored spectrum as it leaves the macros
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

    // Word 0 gives Er Xr for bin 0 and Ei Xi for bin 64
    if (l == 0) begin : first_lane
      logic [13:0] x_cross;
      logic [6:0] cross_one_d;
      logic [6:0] cross_two_d;
      logic [6:0] cross_neg_d;

      assign x_im_masked = word0_pipe[DIGITS-1] ? 14'd0 : x_im;
      assign x_cross = word0_pipe[DIGITS-1] ? x_im : x_re;
      assign word0_write = word0_pipe[SUBTRACT];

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
    end else begin : other_lane
      assign x_im_masked = x_im;
      assign word0_write = 1'b0;
      assign cross_one_q = re_one_q;
      assign cross_two_q = re_two_q;
      assign cross_neg_q = re_neg_q;
    end

    always_ff @(posedge clk) begin
      re_one_q <= re_one_d;
      re_two_q <= re_two_d;
      re_neg_q <= re_neg_d;
      im_one_q <= im_one_d;
      im_two_q <= im_two_d;
      im_neg_q <= im_neg_d;
    end

    // Real part: Er Xr + Ei Xi; imaginary part: Ei Xr - Er Xi
    assign re_mult[0] = e_re;
    assign re_mult[1] = e_im;
    assign re_one = {im_one_q, re_one_q};
    assign re_two = {im_two_q, re_two_q};
    assign re_neg = {im_neg_q, re_neg_q};
    assign im_mult[0] = e_im;
    assign im_mult[1] = e_re;
    assign im_one = {im_one_q, cross_one_q};
    assign im_two = {im_two_q, cross_two_q};
    assign im_neg = {~im_neg_q, cross_neg_q};

    // Copy the step for each lane, since it steers every bit of the shifts
    always_ff @(posedge clk) begin
      shift_step <= step_pipe[DIGITS+1];
    end

    // Add half of the step's weight before the shift
    assign row_step = step_pipe[DIGITS];
    assign half[0] = W'(2) << row_step;

    eq_cmul_dot #(
      .WM(16),
      .WX(14),
      .W(W),
      .EXTRA(1),
      .OUT(3),
      .EXTRA_WIDTH(17),
      .REGISTER(1'b1)
    ) u_re (
      .clk(clk),
      .m(re_mult),
      .one(re_one),
      .two(re_two),
      .neg(re_neg),
      .extra(half),
      .reduced(re_part_q)
    );

    eq_cmul_dot #(
      .WM(16),
      .WX(14),
      .W(W),
      .EXTRA(1),
      .OUT(3),
      .EXTRA_WIDTH(17),
      .REGISTER(1'b1)
    ) u_im (
      .clk(clk),
      .m(im_mult),
      .one(im_one),
      .two(im_two),
      .neg(im_neg),
      .extra(half),
      .reduced(im_part_q)
    );

    eq_cmul_csa #(
      .ROWS(3),
      .OUT(2),
      .W(W)
    ) u_re_final (
      .clk(clk),
      .rows(re_part_q),
      .reduced(re_pair)
    );

    eq_cmul_csa #(
      .ROWS(3),
      .OUT(2),
      .W(W)
    ) u_im_final (
      .clk(clk),
      .rows(im_part_q),
      .reduced(im_pair)
    );

    // Resolve the gradient and drop the fixed two bits of the shift
    assign re_total = re_pair[0] + re_pair[1];
    assign im_total = im_pair[0] + im_pair[1];

    always_ff @(posedge clk) begin
      re_quarter <= re_total[W-1:2];
      im_quarter <= im_total[W-1:2];
    end

    // Shift by step and saturate to 24 bits
    assign re_scaled = re_quarter >>> shift_step;
    assign im_scaled = im_quarter >>> shift_step;

    eq_cmul_sat #(
      .WI(29),
      .WO(24)
    ) u_sat_re_step (
      .value(re_scaled),
      .result(re_limited)
    );

    eq_cmul_sat #(
      .WI(29),
      .WO(24)
    ) u_sat_im_step (
      .value(im_scaled),
      .result(im_limited)
    );

    always_ff @(posedge clk) begin
      re_update <= re_limited;
      im_update <= im_limited;
    end

    // Subtract the update
    always_ff @(posedge clk) begin
      coef <= cb_rdata[l*46 +: 46];
      re_diff <= {{2{coef[22]}}, coef[22:0]} - {re_update[23], re_update};
      im_diff <= {{2{coef[45]}}, coef[45:23]} - (word0_write ? 25'd0 : {im_update[23], im_update});
    end

    eq_cmul_sat #(
      .WI(25),
      .WO(23)
    ) u_sat_re (
      .value(re_diff),
      .result(re_new)
    );

    eq_cmul_sat #(
      .WI(25),
      .WO(23)
    ) u_sat_im (
      .value(im_diff),
      .result(im_new)
    );

    always_ff @(posedge clk) begin
      w_data[l*46 +: 46] <= {im_new, re_new};
    end

    if (l == 0) begin : bin64
      assign g64 = im_update;
    end
  end

  // Hold the bin 64 update of word 0 until the cycle before the bin 64 write
  always_ff @(posedge clk) begin
    if (valid_pipe[SUBTRACT] && word0_pipe[SUBTRACT]) begin
      g64_q <= g64;
    end
  end

  // Update bin 64 from its copy-B register, sampled in the cycle before the write
  assign diff64 = {{2{h64b[22]}}, h64b[22:0]} - {g64_q[23], g64_q};

  eq_cmul_sat #(
    .WI(25),
    .WO(23)
  ) u_sat_64 (
    .value(diff64),
    .result(new64)
  );

  always_ff @(posedge clk) begin
    w64_word <= {h64b[45:23], new64};
  end

endmodule
