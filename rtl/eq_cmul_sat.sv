// Signed saturation to a narrower width
module eq_cmul_sat #(
  parameter int WI = 19,
  parameter int WO = 16
) (
  input  logic [WI-1:0] value,
  output logic [WO-1:0] result
);

  logic overflow;

  assign overflow = value[WI-1:WO-1] != {(WI-WO+1){value[WI-1]}};
  assign result = overflow ? {value[WI-1], {(WO-1){!value[WI-1]}}} : value[WO-1:0];

endmodule
