// MLSE decisions and reliabilities
module eq_mlse_llr #(
  parameter int G = 10
) (
  input  logic [G*16-1:0] fwd,
  input  logic [G*15-1:0] bwd,
  input  logic [G-1:0] flip,
  output logic [G*4-1:0] code
);

  // LLR / 2 = +-(fwd + bwd) with fwd saturated to 16 bits, so 17 bits hold
  // the sum; the reliability saturates at |LLR / 2| = 3584
  always_comb begin
    for (int k = 0; k < G; k++) begin
      logic signed [16:0] half;
      logic [16:0] mag;
      logic minus;
      half = 17'($signed(fwd[16*k +: 16])) + $signed({2'b0, bwd[15*k +: 15]});
      mag = half[16] ? 17'(-half) : 17'(half);
      if (flip[k]) begin
        minus = half > 0;
      end else begin
        minus = half < 0;
      end
      code[4*k + 3] = minus;
      code[4*k +: 3] = (mag >= 17'd3584) ? 3'd7 : mag[11:9];
    end
  end

endmodule
