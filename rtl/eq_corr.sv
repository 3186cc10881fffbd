// Error and postcursor correlator
module eq_corr (
  input  logic clk,
  input  logic rst,
  input  logic cor_valid,
  input  logic [88*8-1:0] cor_err,
  input  logic [18:0] cor_sum,
  input  logic p_hold,
  output logic err_valid,
  output logic [2:0] err_beat,
  output logic [16*8-1:0] err_data,
  output logic err_keep,
  output logic [7:0] p_est
);

  localparam int T_UPDATE = 5;

  logic [10:1] age;
  logic [12*8-1:0] tail;
  logic signed [10:0] step;

  // Count cycles from cor_valid
  always_ff @(posedge clk) begin
    if (rst) begin
      age <= '0;
    end else begin
      age <= {age[9:1], cor_valid};
    end
  end

  // Round C to the p scale: |rnd(C, 8)| <= 792
  assign step = 11'(($signed(cor_sum) + 19'sd128) >>> 8);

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

  // Keep the samples of the last beat, positions 80 to 91, because the next
  // window may replace the errors in the cycle that loads it
  always_ff @(posedge clk) begin
    if (age[7]) begin
      tail <= cor_err[8*76 +: 12*8];
    end
  end

  // Send beat b of the error input, sample i = e[i - 32], two cycles after
  // cor_valid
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
    for (int b = 0; b < 7; b++) begin
      if (age[1+b]) begin
        err_beat <= 3'(b);
        for (int s = 0; s < 16; s++) begin
          if (16 * b + s - 32 >= 4 && 16 * b + s - 32 <= 91) begin
            err_data[8*s +: 8] <= cor_err[8*(16*b+s-36) +: 8];
          end
        end
      end
    end
    if (age[8]) begin
      err_beat <= 3'd7;
      err_data[12*8-1:0] <= tail;
    end
  end

endmodule
