// Radix-4 Booth digits
module eq_cmul_booth #(
  parameter int WX = 14
) (
  input  logic [WX-1:0] x,
  input  logic negate,
  output logic [WX/2-1:0] one,
  output logic [WX/2-1:0] two,
  output logic [WX/2-1:0] neg
);

  logic [WX:0] bits;

  assign bits = {x, 1'b0};

  // Recode bit pairs with the bit below
  for (genvar k = 0; k < WX / 2; k++) begin : digit
    assign one[k] = bits[2*k+1] ^ bits[2*k];
    assign two[k] = (bits[2*k+2] & ~bits[2*k+1] & ~bits[2*k]) | (~bits[2*k+2] & bits[2*k+1] & bits[2*k]);
    assign neg[k] = bits[2*k+2] ^ negate;
  end

endmodule
