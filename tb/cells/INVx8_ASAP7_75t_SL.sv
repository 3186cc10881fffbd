// Inverter cell, simulation model
module INVx8_ASAP7_75t_SL (
  input  logic A,
  output logic Y
);

  assign Y = ~A;

endmodule
