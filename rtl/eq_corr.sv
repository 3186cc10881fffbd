// Error and postcursor correlator
module eq_corr (
  input  logic clk,
  input  logic rst,
  input  logic cor_valid,
  input  logic [88:0] cor_dh,
  input  logic [88*12-1:0] cor_y,
  input  logic [7:0] cor_p,
  input  logic p_hold,
  output logic err_valid,
  output logic [2:0] err_beat,
  output logic [16*8-1:0] err_data,
  output logic err_keep,
  output logic [7:0] p_est
);

  localparam int T_UPDATE = 5;

  logic [10:1] age;
  logic signed [9:0] offset_by [4];
  logic [7:0] err_sample [4:91];
  logic signed [14:0] quad_sum [22];
  logic [6:0] agree;
  logic signed [7:0] p_window;
  logic signed [16:0] six_sum [6];
  logic signed [16:0] offset;
  logic signed [18:0] corr_sum;
  logic signed [10:0] step;

  // Count cycles from cor_valid
  always_ff @(posedge clk) begin
    if (rst) begin
      age <= '0;
    end else begin
      age <= {age[9:1], cor_valid};
    end
  end

  // Form the error samples sat(rnd(y - 64 dh - p dh[n-1], 2), 8) from one
  // of four offsets 2 - 64 dh - p dh[n-1].
  // Bounds: |e| <= 2048 + 64 + 128, 13 bits.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic signed [9:0] symbol;
      logic signed [9:0] post;
      symbol = i[1] ? -10'sd64 : 10'sd64;
      post = i[0] ? -10'($signed(cor_p)) : 10'($signed(cor_p));
      offset_by[i] = 10'sd2 + symbol + post;
    end
  end

  always_ff @(posedge clk) begin
    if (cor_valid) begin
      for (int n = 4; n <= 91; n++) begin
        logic signed [12:0] rounded;
        logic signed [10:0] quarter;
        rounded = 13'($signed(cor_y[12*(n-4) +: 12])) + 13'(offset_by[{cor_dh[n-3], cor_dh[n-4]}]);
        quarter = 11'(rounded >>> 2);
        if (quarter > 11'sd127) begin
          err_sample[n] <= 8'h7f;
        end else if (quarter < -11'sd128) begin
          err_sample[n] <= 8'h80;
        end else begin
          err_sample[n] <= 8'(quarter);
        end
      end
    end
  end

  // Sum e[n] dh[n-1] = y[n] dh[n-1] - 64 dh[n] dh[n-1] - p in three stages;
  // with A agreeing neighbours the last two terms give 5632 - 128 A - 88 p.
  // Bounds: |sum| <= 88 * 2048 + 64 * 88 + 88 * 128, 19 bits.
  always_ff @(posedge clk) begin
    if (cor_valid) begin
      for (int q = 0; q < 22; q++) begin
        quad_sum[q] <= quad_sum_next(q);
      end
      agree <= agreements(cor_dh);
      p_window <= $signed(cor_p);
    end
  end

  function automatic logic signed [14:0] quad_sum_next(input int q);
    logic signed [14:0] total;
    total = '0;
    for (int i = 0; i < 4; i++) begin
      if (cor_dh[4*q + i]) begin
        total = total + 15'($signed(cor_y[12*(4*q + i) +: 12]));
      end else begin
        total = total - 15'($signed(cor_y[12*(4*q + i) +: 12]));
      end
    end
    return total;
  endfunction

  function automatic logic [6:0] agreements(input logic [88:0] dh);
    logic [6:0] count;
    count = '0;
    for (int n = 1; n <= 88; n++) begin
      count = count + 7'(dh[n] == dh[n-1]);
    end
    return count;
  endfunction

  always_ff @(posedge clk) begin
    for (int g = 0; g < 6; g++) begin
      logic signed [16:0] total;
      total = '0;
      for (int i = 0; i < 4; i++) begin
        if (4 * g + i < 22) begin
          total = total + 17'(quad_sum[4*g + i]);
        end
      end
      six_sum[g] <= total;
    end
    offset <= 17'sd5632 - 17'($signed({1'b0, agree, 7'd0})) - 17'(p_window) * 17'sd88;
  end

  always_ff @(posedge clk) begin
    logic signed [18:0] total;
    total = 19'(offset);
    for (int g = 0; g < 6; g++) begin
      total = total + 19'(six_sum[g]);
    end
    corr_sum <= total;
  end

  // Round the sum to the p scale: |rnd(C, 8)| <= 792
  always_ff @(posedge clk) begin
    step <= 11'((corr_sum + 19'sd128) >>> 8);
  end

  // Update p_est at the end of cycle T_UPDATE after cor_valid
  // The estimate holds while the override is on, because C then measures the
  // error of the override value.
  always_ff @(posedge clk) begin
    if (rst) begin
      p_est <= '0;
    end else if (age[T_UPDATE] && !p_hold) begin
      p_est <= saturate_p(12'($signed(p_est)) + 12'(step));
    end
  end

  function automatic logic [7:0] saturate_p(input logic signed [11:0] v);
    if (v > 12'sd127) begin
      return 8'h7f;
    end
    if (v < -12'sd128) begin
      return 8'h80;
    end
    return 8'(v);
  endfunction

  // Send beat b of the error input two cycles after the samples
  always_ff @(posedge clk) begin
    if (rst) begin
      err_valid <= 1'b0;
      err_keep <= 1'b0;
    end else begin
      err_valid <= |age[8:1];
      err_keep <= age[9];
    end
  end

  always_ff @(posedge clk) begin
    err_beat <= '0;
    err_data <= '0;
    for (int b = 0; b < 8; b++) begin
      if (age[1+b]) begin
        err_beat <= 3'(b);
        for (int s = 0; s < 16; s++) begin
          if (16 * b + s - 32 >= 4 && 16 * b + s - 32 <= 91) begin
            err_data[8*s +: 8] <= err_sample[16*b + s - 32];
          end
        end
      end
    end
  end

endmodule
