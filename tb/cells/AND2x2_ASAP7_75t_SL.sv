// Two-input AND cell, simulation model
module AND2x2_ASAP7_75t_SL (
  input  logic A,
  input  logic B,
  output logic Y
);

  assign Y = A & B;

endmodule
