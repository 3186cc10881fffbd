// Coefficient rounding for read-back
module eq_cfg_round (
  input  logic [22:0] value,
  output logic [17:0] rounded
);

  logic [23:0] sum;
  logic [18:0] shifted;

  // Round half up at bit 5
  assign sum = {value[22], value} + 24'd16;
  assign shifted = sum[23:5];

  // Saturate the one positive overflow, 2^17
  assign rounded = (shifted[18:17] == 2'b01) ? 18'h1FFFF : shifted[17:0];

endmodule
