// MLSE decisions and reliabilities
module eq_mlse_llr #(
  parameter int G = 10
) (
  input  logic [G*20-1:0] fwd,
  input  logic [G*15-1:0] bwd,
  input  logic [G-1:0] flip,
  output logic [G*4-1:0] code
);

  // LLR / 2 = +-(fwd + bwd), |fwd + bwd| <= 409600 in 20 bits
  always_comb begin
    for (int k = 0; k < G; k++) begin
      logic signed [19:0] half;
      logic [19:0] mag;
      logic minus;
      half = $signed(fwd[20*k +: 20]) + $signed({5'b0, bwd[15*k +: 15]});
      mag = half[19] ? 20'(-half) : 20'(half);
      if (flip[k]) begin
        minus = half > 0;
      end else begin
        minus = half < 0;
      end
      code[4*k + 3] = minus;
      code[4*k +: 3] = (mag >= 20'd3584) ? 3'd7 : mag[11:9];
    end
  end

endmodule
