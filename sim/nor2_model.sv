module NOR2x1_ASAP7_75t_R (
  input  logic A,
  input  logic B,
  output logic Y
);

  assign Y = !(A || B);

endmodule
