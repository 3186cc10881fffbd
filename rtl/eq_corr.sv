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
  logic [16*8-1:0] beat;
  logic [16*8-1:0] data_n;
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

  // Pass the beat that the MLSE presents in cycle b after cor_valid on as
  // beat b. The output stage holds the complement, so that both stages and
  // the reader of err_data take flip-flop outputs without an inverter.
  always_ff @(posedge clk) begin
    beat <= cor_err[16*8-1:0];
    data_n <= ~beat;
    err_beat <= '0;
    for (int b = 0; b < 8; b++) begin
      if (age[1+b]) begin
        err_beat <= 3'(b);
      end
    end
  end

  assign err_data = ~data_n;

endmodule
